# Global route and repair on the routed estimates; detailed routing is judged from here

source flow/common.tcl
set ::clock_tree_built 1
load_scenes

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}

route_globally -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $stage_dir/slack_before_repair.rpt
report_tns >> $stage_dir/slack_before_repair.rpt
report_worst_slack -min >> $stage_dir/slack_before_repair.rpt

# Repair on the routed estimates, then the routes of what changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
route_globally -end_incremental -congestion_report_file $stage_dir/congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage
report_clock_skew
report_clock_arrivals
check_slvt
check_timed
check_macros
check_supplies
save_stage
