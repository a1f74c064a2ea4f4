# Hold on sign-off's extraction of the edited top, padded at the ECO's own pins
# A delay cell goes in front of each pin of the ECO under the hold aim, in a free site beside it,
# and no other cell moves. An existing endpoint under the aim stops the stage, because padding it
# would change the release 1.3 logic.

source flow/common.tcl
set ::clock_tree_built 1
load_scenes

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}
source flow/free_sites.tcl
read_spef $::env(STAGE_SPEF)

set aim $::env(HOLD_SLACK_MARGIN)
proc new_instance {inst} {
    regexp {^(eco_|u_decoder\.match_disable)} [$inst getName]
}

# Endpoints under the aim at any corner, each with its worst slack, in ps as the constraints give time
proc hold_misses {} {
    set misses [dict create]
    foreach scene $::scenes {
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $::aim -group_path_count 10000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            set slack [get_property $path slack]
            if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
                dict set misses $name $slack
            }
        }
    }
    return $misses
}

proc ours {pin_name} {
    set pin [get_pins $pin_name]
    set inst [$::block findInst [get_full_name [get_property $pin instance]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set driver [[$iterm getNet] getFirstOutput]
    expr {[new_instance $inst] || ($driver ne "NULL" && [new_instance [$driver getInst]])}
}

set misses [hold_misses]
puts "Hold: [dict size $misses] endpoints under the aim of $::env(HOLD_SLACK_MARGIN) ps on sign-off's extraction"
set theirs {}
dict for {name slack} $misses {
    if {![ours $name]} {
        lappend theirs [format "%s %.2f ps" $name $slack]
    }
}
if {[llength $theirs]} {
    error "[llength $theirs] endpoints of the release 1.3 logic fall under the hold aim: [join $theirs {, }]"
}

# Padding
# The smallest delay cell that covers the miss at FF with the aim, from the cells' own delay
# at a light load.
set cells $::env(HOLD_CELLS)
set touched {}
set count 0
dict for {name slack} $misses {
    set pin [get_pins $name]
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set old [$iterm getNet]
    set need [expr {$aim - $slack}]
    set index [expr {min([llength $cells] - 1, int($need / 15.0))}]
    set master [[ord::get_db] findMaster [lindex $cells $index]]
    set net [odb::dbNet_create $block "eco_hold_net_$count"]
    set cell [odb::dbInst_create $block $master "eco_hold_$count"]
    [$cell findITerm A] connect $old
    [$cell findITerm Y] connect $net
    foreach supply {VDD VSS} {
        foreach other [$cell getITerms] {
            if {[[$other getMTerm] getName] eq $supply} {
                $other connect [$block findNet $supply]
            }
        }
    }
    $iterm disconnect
    $iterm connect $net
    set box [$inst getBBox]
    place_near $cell [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
    lappend touched $old $net
    puts [format "Hold: %s at %s, %.2f ps under the aim" [$master getName] $name $need]
    incr count
}

if {$count} {
    global_route -start_incremental
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
    set violations [routing_violations $stage_dir/drc.rpt]
    puts "Routing: $violations violations left"
    if {$violations > 0} {
        error "$violations routing violations after the hold cells, listed in $stage_dir/drc.rpt"
    }
    set_extraction_rules_file $::env(RCX_RULES)
    extract_for_timing $::env(RCX_RULES)
    set misses [hold_misses]
    if {[dict size $misses]} {
        error "[dict size $misses] endpoints still under the hold aim after $count delay cells: [dict keys $misses]"
    }
}
puts "Hold: $count delay cells added"
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $stage_dir/hold_paths.rpt
report_stage
check_timed
check_supplies
save_stage
