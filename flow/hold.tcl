# Hold repair on sign-off's extraction of the routed wires

source flow/common.tcl
set ::clock_tree_built 1
load_scenes

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}

proc report_hold {when} {
    foreach scene $::scenes {
        puts [format "Hold slack %s at %s: %.2f ps" $when $scene [worst_slack -min -scene $scene]]
    }
}

# The routed wires as sign-off extracts them
read_spef $::env(STAGE_SPEF)
report_hold "on sign-off's extraction"
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $stage_dir/hold_paths_before.rpt

# Repair
# A hold cell splits the net of the pin that it pads, and the detailed placer may move its
# neighbours, so those nets lose their wires and are routed again. Every other net keeps them.
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_hold
detailed_placement

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend changed $net
        }
    }
}
set changed [lsort -unique $changed]
set added [expr {[llength [$block getInsts]] - [dict size $places]}]
puts "Hold: $added cells added, [llength $changed] nets routed again"

foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
if {[llength $changed]} {
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
}
set violations [routing_violations $stage_dir/drc.rpt]
puts "Routing: $violations violations left"
if {$violations > 0} {
    error "$violations routing violations after the hold repair, listed in $stage_dir/drc.rpt"
}

# After a repair the file no longer matches the wires, so the report takes the router's
# extraction. Sign-off's extraction of the final DEF judges the result.
if {[llength $changed]} {
    set_extraction_rules_file $::env(RCX_RULES)
    extract_for_timing $::env(RCX_RULES)
    report_hold "after repair on the router's extraction"
}
report_stage
check_timed
check_supplies
save_stage
