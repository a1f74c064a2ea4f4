# Fill, the last checks, and the routed level's netlist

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

save_stage
write_verilog $stage_dir/$design.v
check_slvt
check_timed
