# Flat timing of the routed top with its routed partitions linked in, one mode at one corner

set design $::env(DESIGN)
set block_name $::env(BLOCK)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set name $mode-$corner

# Views and netlists
# The partition comes in as its own routed netlist, so its Liberty view and abstract stay out.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(FLAT_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS_$corner) $::env(FLAT_MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BLOCK_NETLIST)
link_design -hier $design

# Parasitics, the top's and then the partition's for each copy
read_spef $::env(TOP_SPEF)
# Linking by hierarchy gives each copy a module of its own (hrc_match_u_match1 and so on).
set copies [lsort [lmap cell [get_cells -filter "is_hierarchical == 1" *] {
    if {![regexp "^${block_name}(_.*)?\$" [get_property $cell ref_name]]} continue
    get_full_name $cell
}]]
if {![llength $copies]} {
    error "$design holds no instance of $block_name"
}
foreach copy $copies {
    read_spef -path $copy $::env(BLOCK_SPEF)
}

# Constraints
# The top's SDC derates the frame banks as typical-only macros. The template macros inside
# the partitions get the same treatment here, with the partition SDC's factors, because the
# top's constraints do not name them.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach macro $::env(BLOCK_MACROS) {
    set cells [get_lib_cells */$macro]
    set_timing_derate -late [expr {1.10 * $::aging}] -cell_delay $cells
    set_timing_derate -early 0.90 -cell_delay $cells
}

set lines {}
proc line {text} {
    lappend ::lines $text
}
line "Flat timing of $design with [llength $copies] copies of $block_name, mode $mode at $corner"
line "Aging factor from the constraints: $::aging"

# Every driver with a load must have parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach word [regexp -all -inline {\S+/\S+} $text] {
    set pin [get_pins -quiet $word]
    if {$pin eq ""} {
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]]} {
        lappend unannotated $word
    }
}
line "Drivers with loads but no parasitics: [llength $unannotated] [lrange $unannotated 0 4]"

# Setup and hold
set failed [expr {[llength $unannotated] > 0}]
foreach {check side} {setup max hold min} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set count [sta::endpoint_violation_count $side]
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    line [format "%-5s WNS %8.1f ps  TNS %10.1f ps  %5d failing endpoints  worst %s -> %s" \
        $check $wns $tns $count [get_full_name [$worst startpoint]] [get_full_name [$worst pin]]]
    if {$wns < 0} {
        set failed 1
    }
}

# By path group, so that clock paths stand apart from the bounds on crossings
foreach {check side} {setup max hold min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
        line [format "%-5s %-12s %8.1f ps  %s -> %s" $check [$end path_group_name] \
            [sta::time_sta_ui [$end slack]] [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
    }
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/$name.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/$name.hold.rpt

# Clock arrival at a register clock pin, midway between early and late, on the rising edge
proc arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Boundary paths and skew
# Every partition pin is registered on both sides. For each capturing register across the
# boundary, the skew is its clock arrival less that of the register that launches its worst
# setup path. Paths that start or end at a top port have no register on the far side.
set skew_limit $::env(BOUNDARY_SKEW_PS)
set worst_skew 0.0
line ""
line [format "%-9s %-4s %6s %8s %8s %8s %8s  %s" copy side pairs "setup" "hold" "skew min" "skew max" "largest skew"]
foreach copy $copies {
    foreach {side direction} {into input out output} {
        set pins [get_pins -filter "direction == $direction" $copy/*]
        set pins [lmap pin $pins {
            if {[get_name $pin] in $::env(BLOCK_CLOCK_PINS)} continue
            set pin
        }]
        set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -through $pins -group_path_count 1] 0] slack]]
        set hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -through $pins -group_path_count 1] 0] slack]]
        set skews {}
        set largest ""
        foreach end [find_timing_paths -path_delay max -through $pins -group_path_count 100000 -endpoint_path_count 1] {
            set start [$end startpoint]
            if {[get_property $start is_port] || [$end is_output_delay]} {
                continue
            }
            set start [get_pins -of_objects [$start instance] -filter "is_register_clock == 1"]
            set clock [get_name [$end target_clk]]
            set launch [arrival $start $clock]
            set capture [arrival [[$end target_clk_path] pin] $clock]
            if {$launch eq "" || $capture eq ""} {
                continue
            }
            set skew [expr {$capture - $launch}]
            lappend skews $skew
            if {$largest eq "" || abs($skew) > abs([lindex $largest 0])} {
                set largest [list $skew [get_full_name $start] [get_full_name [[$end target_clk_path] pin]]]
            }
        }
        if {![llength $skews]} {
            line [format "%-9s %-4s %6d %8.1f %8.1f %8s %8s" $copy $side 0 $setup $hold - -]
            continue
        }
        line [format "%-9s %-4s %6d %8.1f %8.1f %8.1f %8.1f  %s -> %s" $copy $side [llength $skews] $setup $hold \
            [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] [lindex $largest 1] [lindex $largest 2]]
        set worst_skew [expr {max($worst_skew, abs([lindex $largest 0]))}]
    }
}
line [format "Largest skew across the boundary: %.1f ps, limit %s ps" $worst_skew $skew_limit]
if {$worst_skew > $skew_limit} {
    set failed 1
}

# Clock insertion delay and skew by level
# Registers are sorted by the copy they sit in; macros and clock gates are left out. The
# entry column is the arrival at the first cell behind a copy's clock pin, so a copy's own
# insertion delay is its mean less its entry.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || 1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
        continue
    }
    set level [lindex [split [get_full_name $pin] /] 0]
    if {$level ni $copies} {
        set level $design
    }
    foreach clock [all_clocks] {
        set at [arrival $pin [get_name $clock]]
        if {$at ne ""} {
            dict lappend arrivals [list $level [get_name $clock]] $at
        }
    }
}

set entries {}
foreach copy $copies {
    foreach pin $::env(BLOCK_CLOCK_PINS) {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet $copy/$pin]] {
            if {[get_property $load direction] ne "input"} {
                continue
            }
            foreach clock [all_clocks] {
                set at [arrival $load [get_name $clock]]
                if {$at ne ""} {
                    dict set entries [list $copy [get_name $clock]] $at
                }
            }
        }
    }
}

line ""
line [format "%-9s %-8s %9s %9s %9s %9s %9s %9s" level clock registers "min ps" "mean ps" "max ps" "skew ps" "entry ps"]
foreach key [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $key]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set entry [expr {[dict exists $entries $key] ? [format %.1f [dict get $entries $key]] : "-"}]
    line [format "%-9s %-8s %9d %9.1f %9.1f %9.1f %9.1f %9s" {*}$key [llength $times] \
        $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}] $entry]
}
with_output_to_variable text {report_clock_skew}
line ""
line [string trim $text]
with_output_to_variable text {report_clock_skew -hold}
line [string trim $text]

# SLVT share by level, logic cells only
set cells [dict create]
set fast [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set level [lindex [split [$inst getName] /] 0]
    if {$level ni $copies} {
        set level $design
    }
    dict incr cells $level
    if {[string match *_SL [$master getName]]} {
        dict incr fast $level
    }
}
line ""
foreach level [lsort [dict keys $cells]] {
    set count [expr {[dict exists $fast $level] ? [dict get $fast $level] : 0}]
    line [format "SLVT %-9s %6d of %6d logic cells (%.1f%%)" $level $count [dict get $cells $level] \
        [expr {100.0 * $count / [dict get $cells $level]}]]
}

line [expr {$failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
set file [open $report_dir/$name.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failed} {
    exit 1
}
