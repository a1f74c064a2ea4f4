# Fill, the last checks, and the routed level's netlist and parasitics

source flow/common.tcl
set ::clock_tree_built 1
load_scenes

# Every row gap gets a filler cell, whose rails join the grid
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set violations [routing_violations $stage_dir/drc.rpt]
puts "Routing: $violations violations"
if {$violations > 0} {
    error "$violations routing violations are left, listed in $stage_dir/drc.rpt"
}
check_macros
check_supplies

# The layout is written before extraction, which drops the router's patches
save_stage
write_verilog $stage_dir/$design.v

# Timing on extracted wires at every corner
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_stage
report_clock_skew
report_clock_latency
report_clock_arrivals
report_check_types -max_slew -violators -scenes FF
check_slvt
check_timed
