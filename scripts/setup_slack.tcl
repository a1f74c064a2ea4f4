# Setup slack of one routed level in one mode at SS, with the aging derate or with OCV alone

set design $::env(DESIGN)
set mode $::env(REPORT_MODE)
set variant $::env(DERATE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set name $mode-$variant

# Views, routed netlist and parasitics
# A hardened block is timed by its own Liberty view, as at sign-off.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# Constraints
# The SDC raises its late cell derates by the aging factor only when SIGNOFF_ROLE is slow.
# The OCV-only run reads the same slow Liberty with the role set to typical, which the SDC
# uses for nothing else. The factor that the SDC applied is read back from its own variable.
set expected [dict get {aged 1.07 ocv 1.0} $variant]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) [dict get {aged slow ocv typical} $variant]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {![info exists ::aging]} {
    error "the constraints no longer set the variable aging, so the derate cannot be confirmed"
}
if {abs($::aging - $expected) > 1e-6} {
    error "the constraints applied an aging factor of $::aging where $expected was asked for"
}

# Slack and the worst path
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set failing [sta::endpoint_violation_count max]
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set start [get_full_name [$worst startpoint]]
set end [get_full_name [$worst pin]]
set arrival [sta::time_sta_ui [$worst data_arrival_time]]

# Port paths carry their budgets, so the worst path between registers is given as well
set inner [lindex [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
    -to [all_registers -data_pins] -group_path_count 1 -sort_by_slack] 0]
set inner_wns [expr {$inner eq "" ? "-" : [format %.1f [sta::time_sta_ui [$inner slack]]]}]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/$name.paths.rpt
if {$inner ne ""} {
    report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report_dir/$name.paths.rpt
}
report_checks -path_delay max -group_path_count 100 -format end > $report_dir/$name.endpoints.rpt

# One row of the table
set row [format "%-10s %-6s %-4s %5.3f %8.1f %9.1f %6d %8.1f %8s  %s -> %s" \
    $design $mode $variant $::aging $wns $tns $failing $arrival $inner_wns $start $end]
set file [open $report_dir/$name.row w]
puts $file $row
close $file
puts $row
