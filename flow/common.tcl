# Steps that every stage of the layout flow shares

source $::env(PNR_HOOKS)

set design $::env(DESIGN)
set stage $::env(STAGE)
set stage_dir $::env(STAGE_DIR)

# LEF and the Liberty of one or more corners (SS, TT, FF); macros have a typical view only
proc corner_libs {corner} {
    set blocks [string map [list _SS.lib _$corner.lib] $::env(BLOCK_LIBS)]
    concat $::env(LIBS_$corner) $::env(MACRO_LIBS) $blocks
}

proc read_views {{corners SS}} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty $lib
        }
    }
}

# One mode at one corner, with the long-life derates that the constraints pick by corner
# Any warning that a name matched nothing stops the flow, since the constraint it carried is lost.
# Once the tree is built (::clock_tree_built), clocks are propagated and the port budgets
# count from the registers' mean clock arrival.
proc read_constraints {{mode func} {corner SS} {options {}}} {
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
    set ::env(SIGNOFF_CORNER) $corner
    utl::teeStringBegin
    read_sdc {*}$options $::env(SDC_FILE)
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*(not found|does nothing).*$} $messages]
    if {[llength $unmatched]} {
        error "constraints name objects that do not exist:\n[join $unmatched \n]"
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::env(RC_TCL)
    if {[info exists ::env(CLOCK_RC_LAYER)]} {
        set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
    }
}

# Every corner in one session: a scene a corner, each with its own reading of the constraints,
# so that the aging derate stays with the slow corner. Reading them again keeps the scenes.
set corners {SS TT FF}
proc read_scenes {{mode func}} {
    foreach corner $::corners {
        read_constraints $mode $corner [list -mode $corner]
        if {$corner ni $::scenes} {
            define_scene $corner -mode $corner -liberty [corner_libs $corner]
            lappend ::scenes $corner
        }
    }
    set_scene SS
}
set scenes {}

proc load_stage {} {
    read_views
    read_db $::env(STAGE_IN)
    read_constraints
}

proc load_scenes {} {
    read_views $::corners
    read_db $::env(STAGE_IN)
    read_scenes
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

# Global route, which returns the tracks over the derated capacity and the edges that lack
# real tracks. The router accepts the first kind when free tracks remain; the second cannot
# be routed.
proc route_globally {args} {
    utl::teeStringBegin
    global_route -verbose {*}$args
    set text [utl::teeStringEnd]
    set overflow [lindex [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} $text] end]
    set short [lindex [regexp -all -inline {(\d+) edges short of tracks} $text] end]
    if {$overflow eq ""} {
        set overflow 0
    }
    if {$short eq ""} {
        set short 0
    }
    puts "Global route: $overflow tracks over the derated capacity, $short edges short of tracks"
    list $overflow $short
}

# Hold at every corner. HOLD_CELLS names delay cells that the rest of the flow leaves out.
# With them, repair may use no plain buffer: given both, it put a BUFx2 behind most delay
# cells on the fabric scan links, where one delay cell alone left 30 ps over the margin.
proc repair_hold {} {
    if {[llength $::env(HOLD_CELLS)]} {
        set_dont_use [get_lib_cells */BUF*]
        unset_dont_use $::env(HOLD_CELLS)
    }
    if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY)} {
        set allow_setup [expr {[info exists ::env(HOLD_ALLOW_SETUP)] && $::env(HOLD_ALLOW_SETUP)}]
        repair_missed_hold $::env(HOLD_SLACK_MARGIN) $::env(HOLD_BUFFER_PERCENT) $allow_setup
    } else {
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    }
    if {[llength $::env(HOLD_CELLS)]} {
        unset_dont_use [get_lib_cells */BUF*]
        set_dont_use $::env(DONT_USE)
    }
}

# The router's own check of the wires, counted from its report
proc routing_violations {report} {
    check_routes $report
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

# The SLVT share is a limit of the specification
proc check_slvt {} {
    set cells 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr fast
        }
    }
    set share [expr {100.0 * $fast / $cells}]
    puts [format "Cells: %d logic cells, %d SLVT (%.1f%%)" $cells $fast $share]
    if {$share > $::env(SLVT_LIMIT)} {
        error [format "SLVT share %.1f%% is over the limit of %s%%" $share $::env(SLVT_LIMIT)]
    }
}

# Summary in the log, paths and limits in the stage's folder
# Utilization of the level's own rows: standard cells, taps and macros over the core outside
# any hardened block, with filler left out
proc report_utilization {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set placed 0.0
    set blocks 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getName] in $::env(BLOCKS)} {
            set blocks [expr {$blocks + $area}]
        } elseif {[$master getType] ni {CORE_SPACER}} {
            set placed [expr {$placed + $area}]
        }
    }
    set core [$block getCoreArea]
    set room [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $blocks}]
    puts [format "Utilization: %.1f%% (%.1f um2 of cells, taps and macros over %.1f um2 outside the blocks)" \
        [expr {100.0 * $placed / $room}] $placed $room]
}

proc report_stage {} {
    report_design_area
    report_utilization
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_tns -min
    foreach scene $::scenes {
        puts "Corner $scene:"
        report_checks -path_delay max -scenes $scene -format end -group_path_count 1
        report_checks -path_delay min -scenes $scene -format end -group_path_count 1
    }
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $::stage_dir/worst_paths.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $::stage_dir/worst_hold_paths.rpt
    report_checks -path_delay max -group_path_count 200 -format end > $::stage_dir/endpoints.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::stage_dir/limits.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Clock arrival at macro and block clock pins against the registers' mean, at every corner.
# A block's pin counts with the insertion delay of its own view, midway between the shortest
# and the longest clock tree path, at a clock slew of 40 ps.
proc rise_arrival {clock pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc block_insertion {master corner} {
    foreach lib $::env(BLOCK_LIBS) {
        if {[file tail $lib] ne "${master}_SS.lib"} {
            continue
        }
        set file [open [string map [list _SS.lib _$corner.lib] $lib]]
        set text [read $file]
        close $file
        set paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([-0-9.,]+)"\)} $text]
        set delays {}
        foreach {match template values} $paths {
            set values [split $values ,]
            set index 0
            set at [string first "lu_table_template($template)" $text]
            if {$at >= 0 && [regexp -start $at {index_1\("([-0-9.,]+)"\)} $text -> slews]} {
                set gaps [lmap slew [split $slews ,] {expr {abs($slew - 40.0)}}]
                set index [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
            }
            lappend delays [lindex $values $index]
        }
        return [expr {([tcl::mathfunc::min {*}$delays] + [tcl::mathfunc::max {*}$delays]) / 2.0}]
    }
    return 0.0
}

proc report_clock_arrivals {} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach scene $::scenes {
            set mean [mean_clock_arrival $name $scene]
            puts [format "Clock %s at %s: registers' mean arrival %.1f ps" $name $scene $mean]
            foreach inst [[ord::get_db_block] getInsts] {
                set master [$inst getMaster]
                if {![$master isBlock]} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                    if {$pin eq "" || ![$iterm isInputSignal] || ![sta::is_clock $pin]} {
                        continue
                    }
                    set at [rise_arrival $name $pin $scene]
                    if {$at eq ""} {
                        continue
                    }
                    set inside [block_insertion [$master getName] $scene]
                    puts [format "  %-50s %7.1f ps at the pin, %+6.1f ps from the mean" \
                        [get_full_name $pin] [expr {$at + $inside}] [expr {$at + $inside - $mean}]]
                }
            }
        }
    }
}

# Clock nets from the clock sources through buffers, inverters and clock gates. A net that reaches
# a register or macro clock pin is a leaf, and every net above it is trunk, the root and the nets
# into hardened blocks included. Returns the trunk and the leaf nets by name.
proc clock_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            lappend queue [[$block findBTerm [get_full_name $port]] getNet]
        }
    }
    set seen [dict create]
    set trunk {}
    set leaves {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[regexp {^(BUF|INV|CKINV|ICG)} $name]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {![$master isBlock] || $name ni $::env(BLOCKS)} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves [$net getName]
        } else {
            lappend trunk [$net getName]
        }
    }
    list $trunk $leaves
}
