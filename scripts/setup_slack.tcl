# Setup slack at SS in one mode, aged or OCV alone, of a routed level or of the flat top

set design $::env(DESIGN)
set mode $::env(REPORT_MODE)
set variant $::env(DERATE)
set report_dir $::env(REPORT_DIR)
set flat [expr {[info exists ::env(BLOCK)] && $::env(BLOCK) ne ""}]
set level [expr {$flat ? "flat" : $design}]
set name $mode-$variant
file mkdir $report_dir
file delete -force $report_dir/$name.row

# Reading with warnings held
# A warning while the parasitics or constraints are read means that a name in the SPEF or
# SDC matched nothing in the netlist. Timing would go on without that part, so the run stops
# instead. ALLOWED_WARNINGS names the message ids that are expected on these layouts.
proc read_strictly {script} {
    with_output_to_variable ::read_text {set ::read_failed [catch {uplevel #0 $script} ::read_message]}
    puts -nonewline $::read_text
    if {$::read_failed} {
        error $::read_message
    }
    set warnings {}
    foreach line [split $::read_text \n] {
        if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> kind id] && $id ni $::env(ALLOWED_WARNINGS)} {
            lappend warnings $line
        }
    }
    if {[llength $warnings]} {
        error "[lindex $script 0] gave [llength $warnings] warnings: [join [lrange $warnings 0 4] {; }]"
    }
}

# Views, netlists and parasitics
# A level is timed with any hardened block by its own Liberty view, as at sign-off. Flat, the
# partition comes in as its routed netlist with its parasitics on every copy, so its Liberty
# view and abstract stay out.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {$flat} {
    read_verilog $::env(NETLIST)
    read_verilog $::env(BLOCK_NETLIST)
    link_design -hier $design
    read_strictly [list read_spef $::env(SPEF)]
    # Linking by hierarchy gives each copy a module of its own (hrc_match_u_match1 and so on).
    set copies [lsort [lmap cell [get_cells -filter "is_hierarchical == 1" *] {
        if {![regexp "^$::env(BLOCK)(_.*)?\$" [get_property $cell ref_name]]} continue
        get_full_name $cell
    }]]
    if {![llength $copies]} {
        error "$design holds no instance of $::env(BLOCK)"
    }
    foreach copy $copies {
        read_strictly [list read_spef -path $copy $::env(BLOCK_SPEF)]
    }
} else {
    foreach lib $::env(BLOCK_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design $design
    read_strictly [list read_spef $::env(SPEF)]
}

# Every driver with a load must have parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $text]} {
    error "the parasitic annotation report has no count of unannotated drivers"
}
set unannotated {}
foreach word [regexp -all -inline -line {^ +\S+$} $text] {
    set word [string trim $word]
    set driver [expr {[string first / $word] < 0 ? [get_ports -quiet $word] : [get_pins -quiet $word]}]
    if {$driver eq ""} {
        continue
    }
    # An output left open gives NULL for its net
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend unannotated $word
    }
}
if {[llength $unannotated]} {
    error "[llength $unannotated] drivers with loads have no parasitics, such as [lrange $unannotated 0 4]"
}

# Constraints
# The SDC raises its late cell derates by the aging factor only when SIGNOFF_ROLE is slow.
# The OCV-only run reads the same slow Liberty with the role set to typical, which the SDC
# uses for nothing else. The factor that the SDC applied is read back from its own variable.
set expected [dict get {aged 1.07 ocv 1.0} $variant]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) [dict get {aged slow ocv typical} $variant]
read_strictly [list read_sdc $::env(SDC_FILE)]
set_propagated_clock [all_clocks]
if {![info exists ::aging]} {
    error "the constraints no longer set the variable aging, so the derate cannot be confirmed"
}
if {abs($::aging - $expected) > 1e-6} {
    error "the constraints applied an aging factor of $::aging where $expected was asked for"
}

# The top's constraints do not name the template macros inside the partitions, so flat they
# get the partition SDC's derates for a typical-only view, with the same aging factor.
if {$flat} {
    foreach macro $::env(BLOCK_MACROS) {
        set cells [get_lib_cells */$macro]
        set_timing_derate -late [expr {1.10 * $::aging}] -cell_delay $cells
        set_timing_derate -early 0.90 -cell_delay $cells
    }
}

# Slack over every endpoint
proc slack {path} {
    set value [sta::time_sta_ui [$path slack]]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "a path to [get_full_name [$path pin]] has no finite slack ($value)"
    }
    return $value
}

set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
    error "no constrained setup path in $level, mode $mode"
}
set wns [slack $worst]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set failing [sta::endpoint_violation_count max]

# Register and port paths
# A register path starts at a register or macro clock pin and ends anywhere but an output
# port, clock gate enables included. At the top a partition's Liberty view counts as a
# register, since every partition pin is registered on both sides. A port path starts at an
# input port or ends at an output port. The worst path from the registers to each endpoint
# is looked at until one ends off the output ports.
set register_path ""
foreach path [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
        -group_path_count [expr {[llength [all_outputs]] + 1}] -endpoint_path_count 1 -sort_by_slack] {
    if {![get_property [$path pin] is_port]} {
        set register_path $path
        break
    }
}
set port_path ""
foreach path [concat [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 1 -sort_by_slack] \
        [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1 -sort_by_slack]] {
    if {$port_path eq "" || [slack $path] < [slack $port_path]} {
        set port_path $path
    }
}
foreach {kind path} [list register $register_path port $port_path] {
    if {$path eq ""} {
        error "no $kind path in $level, mode $mode"
    }
}
if {min([slack $register_path], [slack $port_path]) > $wns + 0.05} {
    error "the worst path, [get_full_name [$worst startpoint]] to [get_full_name [$worst pin]], is neither a register nor a port path"
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/$name.paths.rpt
foreach {kind path} [list register $register_path port $port_path] {
    report_checks -path_delay max -from [$path startpoint] -to [$path pin] -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 >> $report_dir/$name.paths.rpt
}
report_checks -path_delay max -group_path_count 100 -format end > $report_dir/$name.endpoints.rpt

# Two rows of the table, register path first
set rows {}
foreach {kind path} [list register $register_path port $port_path] {
    lappend rows [format "%-9s %-5s %-4s %5.3f %8.1f %9.1f %5d  %-8s %8.1f  %s -> %s" \
        $level $mode $variant $::aging $wns $tns $failing $kind [slack $path] \
        [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}
set file [open $report_dir/$name.row w]
puts $file [join $rows \n]
close $file
puts [join $rows \n]
