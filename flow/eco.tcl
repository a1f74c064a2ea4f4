# Router fixes on the routed database
# Each net in ECO_NETS loses its wires and is routed again, from new global routes, while
# every other net keeps its wires.

source flow/common.tcl
set ::clock_tree_built 1
load_scenes

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}

set block [ord::get_db_block]
global_route -start_incremental
foreach name $::env(ECO_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "$name is not a net of the routed design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "ECO: $name routed again"
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
puts "Routing: [routing_violations $stage_dir/drc.rpt] violations left"

set_extraction_rules_file $::env(RCX_RULES)
extract_for_timing $::env(RCX_RULES)
report_stage
report_clock_skew
check_timed
check_supplies
save_stage
