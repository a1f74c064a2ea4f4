# Detailed route and repair on extracted wires

source flow/common.tcl
set ::clock_tree_built 1
load_scenes

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}

# The global routes again, and the slack on them. Routing starts only when every gcell edge
# has the tracks it needs and setup is nearly met.
lassign [route_globally] overflow short
if {$short > 0} {
    error "$short gcell edges are short of tracks on the global routes"
}
estimate_parasitics -global_routing
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "Setup slack on the global routes: %.1f ps" $slack]
if {$slack < -$::env(ROUTE_SLACK_FLOOR)} {
    error [format "setup misses by %.1f ps on the global routes, more than the %s ps that routing is started with" \
        [expr {-$slack}] $::env(ROUTE_SLACK_FLOOR)]
}

detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

# Setup, hold and limits on extracted wires; each round is routed again
set_extraction_rules_file $::env(RCX_RULES)
repair_on_routes $::env(SETUP_MARGIN) $::env(HOLD_SLACK_MARGIN) $stage_dir/drc.rpt \
    [expr {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY)}]

puts "Routing: [routing_violations $stage_dir/drc.rpt] violations left"

extract_for_timing $::env(RCX_RULES)
report_stage
report_clock_skew
report_clock_arrivals
check_slvt
check_timed
check_macros
check_supplies
save_stage
