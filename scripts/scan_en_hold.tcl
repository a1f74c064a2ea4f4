# Hold of scan_en into the registers of each clock, func at FF, on the routed top

set design $::env(DESIGN)
set report_file $::env(REPORT_FILE)
file delete -force $report_file

# Views, netlist and parasitics
# The partitions are timed by their FF Liberty views, as at sign-off.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_FF)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) FF
set ::env(SIGNOFF_ROLE) fast
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Registers that scan_en reaches
# A flop counts by its SE pin and a clock gate by its test enable. Each clock's flops with an
# SE pin must all have a checked hold path from scan_en, or a constraint has lost them.
set expected {}
foreach clock {core_clk fab_clk} {
    set flops 0
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        if {[get_pins -quiet [get_full_name $cell]/SE] ne ""} {
            incr flops
        }
    }
    dict set expected $clock $flops
}

# Worst hold path to every endpoint
set counts {}
set worst {}
foreach path [find_timing_paths -path_delay min -from [get_ports scan_en] \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path pin]
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} {
        continue
    }
    set clock [get_name $clock]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match ICG* $master] ? "clock gate" : [get_property $pin lib_pin_name] eq "SE" ? "flop SE" : "other"}]
    set slack [sta::time_sta_ui [$path slack]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "the hold path from scan_en to [get_full_name $pin] has no finite slack ($slack)"
    }
    set key [list $clock $kind]
    dict incr counts $key
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack [get_full_name $pin]]
    }
}

# Table and verdict
set lines [list "Hold of scan_en in $design, mode func at FF" \
    [format "%-9s %-11s %9s %9s  %s" clock kind endpoints "worst ps" "worst endpoint"]]
set failures {}
foreach key [lsort [dict keys $counts]] {
    lassign [dict get $worst $key] slack pin
    lappend lines [format "%-9s %-11s %9d %+9.1f  %s" {*}$key [dict get $counts $key] $slack $pin]
    if {$slack < 0} {
        lappend failures "[join $key] misses hold by [format %.1f [expr {-$slack}]] ps at $pin"
    }
}
dict for {clock flops} $expected {
    set key [list $clock "flop SE"]
    set checked [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    lappend lines "$clock: $checked of $flops flops with an SE pin have a checked hold path from scan_en"
    if {$flops == 0 || $checked != $flops} {
        lappend failures "$checked of $flops $clock flops with an SE pin have a checked hold path from scan_en"
    }
}
if {![dict exists $counts {fab_clk {clock gate}}]} {
    lappend failures "no fab_clk clock gate has a checked hold path from scan_en"
}
lappend lines [expr {[llength $failures] ? "SCAN_EN HOLD FAIL: [join $failures {; }]" : "SCAN_EN HOLD PASS"}]

set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $failures]} {
    exit 1
}
