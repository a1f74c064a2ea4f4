# Steps that every stage of the layout flow shares

set design $::env(DESIGN)
set stage $::env(STAGE)
set stage_dir $::env(STAGE_DIR)

# LEF and one corner's Liberty (SS, TT or FF); macros have a typical view only
proc read_views {{corner SS}} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    set blocks [string map [list _SS.lib _$corner.lib] $::env(BLOCK_LIBS)]
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS) $blocks] {
        read_liberty $lib
    }
}

# One mode at one corner, with the long-life derates that the constraints pick by corner
# Any warning that a name matched nothing stops the flow, since the constraint it carried is lost.
proc read_constraints {{mode func} {corner SS}} {
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
    set ::env(SIGNOFF_CORNER) $corner
    utl::teeStringBegin
    read_sdc $::env(SDC_FILE)
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*(not found|does nothing).*$} $messages]
    if {[llength $unmatched]} {
        error "constraints name objects that do not exist:\n[join $unmatched \n]"
    }
    source $::env(RC_TCL)
}

proc load_stage {} {
    read_views
    read_db $::env(STAGE_IN)
    read_constraints
}

# Every register and output must be timed
proc check_timed {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
        error "unconstrained endpoints or unclocked registers after $::stage"
    }
}

# Every supply pin of every instance must sit on a supply net, and the grid must hold together
proc check_supplies {{placed 1}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 9]"
    }
    set options {}
    if {!$placed} {
        lappend options -floorplanning
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$options -error_file $::stage_dir/$net.grid.rpt
    }
}

# Macros inside the die, fixed, on the site grid, in an allowed orientation, apart from each other
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getDieArea]
    set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            error "macro $name has orientation [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the die"
        }
        if {([$box xMin] - [$core xMin]) % $site_width} {
            error "macro $name is off the site grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name $box
    }
}

# The DEF goes first, so that a finished database always has its DEF beside it
proc save_stage {} {
    write_def $::stage_dir/$::design.def
    write_db $::stage_dir/$::design.odb
}

proc report_stage {} {
    report_design_area
    report_worst_slack -max
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}
