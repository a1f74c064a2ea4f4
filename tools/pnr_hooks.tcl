# Layout steps that need laypnr's own commands or options. The flow scripts call these
# procedures by name, so another place-and-route tool needs only this file rewritten.

# Clock tree with a bound on its skew, which laypnr otherwise spends on timing
proc build_clock_tree {max_skew} {
    clock_tree_synthesis -max_skew $max_skew
}

# A standing tree evened out again after edits by hand
proc even_clock_tree {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

# Routing layers of a list of nets, kept by the global and detailed router
proc route_nets_on {layers nets} {
    set_net_routing -layers $layers $nets
}

# Hold repair of the ends under the margin alone
# Without -hold_missed_only, laypnr also pads ends that meet the margin narrowly: on the top's
# global routes one end was under a margin of 4 ps, and repair put in 663 cells.
# With allow_setup set, laypnr keeps the hold cells even where setup repair cannot win back
# the setup slack that they take (RSZ-9487), which it otherwise takes back.
proc repair_missed_hold {margin buffer_percent {allow_setup 0}} {
    set options {}
    if {$allow_setup} {
        set options -allow_setup_violations
    }
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -hold_missed_only {*}$options
}

# Setup, hold and limits repaired on extracted wires, each round routed again, with hold
# repair for the ends under the margin alone if missed_only is set
proc repair_on_routes {setup_margin hold_margin drc_report {missed_only 0}} {
    set hold_args {}
    if {$missed_only} {
        set hold_args -hold_missed_only
    }
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args $hold_args -route_args [list -output_drc $drc_report]
}

# The router's check of the wires as they stand, into a report
proc check_routes {report} {
    detailed_route -check_only -output_drc $report
}

# Extraction handed straight to the timer
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}
