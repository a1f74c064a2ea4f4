# Detailed placement and repair, clocks still ideal

source flow/common.tcl
load_stage

set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [concat $::env(DONT_USE) $::env(DONT_USE_BEFORE_REPAIR)]
estimate_parasitics -placement
report_worst_slack -max > $stage_dir/slack_before_repair.rpt
report_tns >> $stage_dir/slack_before_repair.rpt

# A buffer at every port that switches, which sign-off asks for and repairs keep
buffer_ports

# Slew, capacitance and fanout
repair_design
detailed_placement

# Setup repair, the only step that may take SLVT cells
unset_dont_use $::env(DONT_USE_BEFORE_REPAIR)
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

check_slvt

# The placement region has done its work once the design is legal. It goes, so that the cells
# that repair adds later for its flops may stand in its rows.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    puts "Region [$region getName] released"
    odb::dbRegion_destroy $region
}

# Reports
estimate_parasitics -placement
report_stage

check_timed
check_macros
check_supplies
save_stage
write_verilog $stage_dir/$design.v
