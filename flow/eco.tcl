# Clock buffers that break the slew limit, and clock trunk nets that left their layers, on the
# routed database
# The trunk nets are found by the rule of the clock wire check. They lose their wires and are
# routed again from new global routes, while every other net keeps its wires.

source flow/common.tcl
set ::clock_tree_built 1
load_scenes

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reach [expr {round($::env(PIN_ACCESS_UM) * [$tech getDbUnitsPerMicron])}]
lassign [split $::env(CLOCK_LAYERS) -] low high
set lowest [[$tech findLayer $low] getRoutingLevel]
set highest [[$tech findLayer $high] getRoutingLevel]

# A piece of wire from (x1, y1) to (x2, y2) is pin access when every point of it lies within the
# pin access distance of a pin of its net
proc near_pin {boxes x1 y1 x2 y2} {
    set horizontal [expr {$y1 == $y2}]
    lassign [lsort -integer [list [expr {$horizontal ? $x1 : $y1}] [expr {$horizontal ? $x2 : $y2}]]] from to
    set across [expr {$horizontal ? $y1 : $x1}]
    set spans {}
    foreach box $boxes {
        lassign $box left bottom right top
        if {$horizontal ? ($across < $bottom || $across > $top) : ($across < $left || $across > $right)} {
            continue
        }
        set start [expr {max($from, $horizontal ? $left : $bottom)}]
        set end [expr {min($to, $horizontal ? $right : $top)}]
        if {$start <= $end} {
            lappend spans [list $start $end]
        }
    }
    set reached $from
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        if {$start > $reached} {
            break
        }
        set reached [expr {max($reached, $end)}]
    }
    expr {$reached >= $to}
}

# Wire of a net off the trunk layers beyond pin access, in database units
proc stray_wire {net} {
    set boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend boxes [list [expr {[$box xMin] - $::reach}] [expr {[$box yMin] - $::reach}] \
            [expr {[$box xMax] + $::reach}] [expr {[$box yMax] + $::reach}]]
    }
    set stray 0
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set previous {}
            continue
        }
        if {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [$decoder getLayer]
            continue
        }
        set level [$layer getRoutingLevel]
        set off [expr {$level < $::lowest || $level > $::highest}]
        if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$off && [llength $previous]} {
                lassign $previous x1 y1
                lassign $point x2 y2
                set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
                if {$length > 0 && ($level > $::highest || ![near_pin $boxes $x1 $y1 $x2 $y2])} {
                    incr stray $length
                }
            }
            set previous $point
        } elseif {$op == $odb::dbWireDecoder_RECT && $off} {
            # A patch counts by its long axis through its middle
            lassign [$decoder getRect] left bottom right top
            lassign $previous x y
            if {$right - $left >= $top - $bottom} {
                set middle [expr {$y + ($bottom + $top) / 2}]
                set ends [list [expr {$x + $left}] $middle [expr {$x + $right}] $middle]
            } else {
                set middle [expr {$x + ($left + $right) / 2}]
                set ends [list $middle [expr {$y + $bottom}] $middle [expr {$y + $top}]]
            }
            if {$level > $::highest || ![near_pin $boxes {*}$ends]} {
                incr stray [expr {max($right - $left, $top - $bottom)}]
            }
        }
    }
    return $stray
}

# Trunk nets with wire off their layers beyond pin access, or with no wire at all
proc stray_trunk_nets {} {
    set nets {}
    foreach name [lindex [clock_nets] 0] {
        set net [$::block findNet $name]
        if {[$net getWire] eq "NULL" || [stray_wire $net] > 0} {
            lappend nets $net
        }
    }
    return $nets
}

# Clock slew on extracted wires
# The tree is built to CLOCK_SLEW_AIM on placement estimates, which fall short on trunk nets
# that end in many via stacks: one gated branch at the top read 50 ps there and 63 ps routed,
# over the 60 ps limit. The driver of a clock net whose loads break a slew limit takes the
# next buffer of CLOCK_BUFFER_SIZES. Its nets, and those of any cell that legalizing then
# moves, are routed again, up to ECO_ROUNDS rounds.
proc clock_slew_drivers {} {
    set clock [dict create]
    foreach name [concat {*}[clock_nets]] {
        dict set clock $name 1
    }
    with_output_to_variable text {report_check_types -max_slew -violators}
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
        set net_name [get_full_name [get_nets -of_objects [get_pins $pin]]]
        if {![dict exists $clock $net_name]} {
            continue
        }
        set driver NULL
        foreach iterm [[$::block findNet $net_name] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            error "clock net $net_name breaks its slew limit at $pin, and its driver is no buffer"
        }
        if {$driver ni $drivers} {
            lappend drivers $driver
        }
    }
    return $drivers
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

set_extraction_rules_file $::env(RCX_RULES)
extract_for_timing $::env(RCX_RULES)
set sizes $::env(CLOCK_BUFFER_SIZES)
set weak [clock_slew_drivers]
puts "ECO: [llength $weak] clock buffers drive nets over their slew limit"
for {set round 1} {[llength $weak] && $round <= $::env(ECO_ROUNDS)} {incr round} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places $inst [$inst getLocation]
    }
    set nets {}
    foreach inst $weak {
        set size [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $sizes] - 1} {
            error "[$inst getName] ([[$inst getMaster] getName]) has no stronger buffer in CLOCK_BUFFER_SIZES"
        }
        set master [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
        puts "ECO: [$inst getName] from [[$inst getMaster] getName] to [$master getName] in round $round"
        $inst swapMaster $master
        lappend nets {*}[signal_nets $inst]
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getLocation] ne [dict get $places $inst]} {
            lappend nets {*}[signal_nets $inst]
        }
    }
    set nets [lsort -unique $nets]
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
    puts "ECO: [llength $nets] nets routed again in round $round"
    extract_for_timing $::env(RCX_RULES)
    set weak [clock_slew_drivers]
}
if {[llength $weak]} {
    error "[llength $weak] clock buffers still drive nets over their slew limit after $::env(ECO_ROUNDS) rounds, such as [lmap inst [lrange $weak 0 9] {$inst getName}]"
}

# Threshold recovery
# LVT and RVT cells differ only in their implant, so a cell can change flavour on the routed
# database. Each logic cell outside the clock tree whose output has more than the first figure
# of VT_RECOVERY_SLACK of setup slack at SS takes RVT, and those left with less than the second
# go back, for up to three rounds. This cuts leakage and some internal power, and only slows
# paths that have room. A cell on a net that also feeds a register or macro input straight
# keeps LVT: RVT inputs load that net less, so the path into the register got faster and a
# scan link from such a net lost 4.3 ps of hold at SS.
proc feeds_register {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
                return 1
            }
        }
    }
    return 0
}
proc output_slack {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            return [expr {[string is double -strict $slack] ? $slack : Inf}]
        }
    }
    return -Inf
}

if {[info exists ::env(VT_RECOVERY)]} {
    lassign $::env(VT_RECOVERY) from to
    lassign $::env(VT_RECOVERY_SLACK) take_floor keep_floor
    set clock_net [dict create]
    foreach name [concat {*}[clock_nets]] {
        dict set clock_net $name 1
    }

    # Spare cells keep their flavour, and so does the fanout of each port in VT_RECOVERY_KEEP,
    # whose path to the fabric registers has the least slack of that clock
    set kept [dict create]
    if {[info exists ::env(VT_RECOVERY_KEEP)]} {
        foreach cell [get_fanout -from [get_ports $::env(VT_RECOVERY_KEEP)] -only_cells -flat] {
            set name [get_full_name $cell]
            if {$name ne ""} {
                dict set kept $name 1
            }
        }
        puts "ECO: [dict size $kept] cells in the fanout of $::env(VT_RECOVERY_KEEP) keep their flavour"
    }
    set swapped [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_$from $name] || [$master findMTerm CLK] ne "NULL"} {
            continue
        }
        if {[$inst isDoNotTouch] || [dict exists $kept [$inst getName]]} {
            continue
        }
        set keep 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[dict exists $clock_net [$net getName]] || ([$iterm isInputSignal] && [feeds_register $net])} {
                set keep 1
            }
        }
        if {$keep || [output_slack $inst] <= $take_floor} {
            continue
        }
        set twin [[ord::get_db] findMaster [regsub "_$from\$" $name "_$to"]]
        if {$twin eq "NULL"} {
            continue
        }
        dict set swapped $inst $master
    }
    dict for {inst master} $swapped {
        $inst swapMaster [[ord::get_db] findMaster [regsub "_$from\$" [$master getName] "_$to"]]
    }
    puts "ECO: [dict size $swapped] logic cells from $from to $to"
    for {set round 1} {$round <= 3} {incr round} {
        set back {}
        dict for {inst master} $swapped {
            if {[output_slack $inst] < $keep_floor} {
                lappend back $inst
            }
        }
        foreach inst $back {
            $inst swapMaster [dict get $swapped $inst]
            dict unset swapped $inst
        }
        puts "ECO: round $round, [llength $back] cells back to $from"
        if {![llength $back]} {
            break
        }
    }
    puts "ECO: [dict size $swapped] logic cells keep $to"
}

# Shared tie cells
# Placement gives every tied macro pin a tie cell of its own, 64 for each frame bank's write
# mask, whose pins stand 0.144 um apart on one edge. Each run of up to TIE_GROUP such pins keeps
# the first pin's tie cell, the other tie cells go, and the kept nets are routed again. A tie
# cell has no timing arc and no capacitance limit, but sign-off reads the slew at the far pins of
# the routed net, which passed 100 ps on one bank with 64 pins to a net, so a run holds 32.
# Taking them out after routing leaves every other cell where it stands.
proc share_ties {group} {
    set block [ord::get_db_block]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    set kept {}
    set removed 0
    foreach inst $macros {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 2} {
                continue
            }
            foreach other [$net getITerms] {
                set tie [$other getInst]
                if {$tie ne $inst && [string match TIE* [[$tie getMaster] getName]]} {
                    lappend pins [list [[$iterm getBBox] yMin] [[$tie getMaster] getName] $iterm $tie]
                }
            }
        }
        set run {}
        foreach pin [concat [lsort -integer -index 0 $pins] {{{} {} {} {}}}] {
            lassign $pin y master
            if {[llength $run] == $group || ([llength $run] && $master ne [lindex $run 0 1])} {
                set kept_net [[lindex $run 0 2] getNet]
                foreach member [lrange $run 1 end] {
                    lassign $member - - iterm tie
                    set net [$iterm getNet]
                    $iterm disconnect
                    $iterm connect $kept_net
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $net
                    incr removed
                }
                if {[llength $run] > 1} {
                    lappend kept $kept_net
                }
                set run {}
            }
            if {$master ne ""} {
                lappend run $pin
            }
        }
    }
    puts "ECO: $removed tie cells taken out, [llength $kept] tie nets serve their macro pins"
    return $kept
}

if {[info exists ::env(TIE_GROUP)]} {
    global_route -start_incremental
    set nets [share_ties $::env(TIE_GROUP)]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
}

# Rounds of routing again
# Detailed routing of a trunk net can push a neighbouring trunk net off its layers, so each
# round takes the nets that are still or newly off them, up to ECO_ROUNDS rounds.
set stray [stray_trunk_nets]
puts "ECO: [llength $stray] clock trunk nets with wire off $::env(CLOCK_LAYERS) beyond $::env(PIN_ACCESS_UM) um of a pin"
for {set round 1} {[llength $stray] && $round <= $::env(ECO_ROUNDS)} {incr round} {
    route_nets_on $::env(CLOCK_LAYERS) [get_nets [lmap net $stray {$net getName}]]
    global_route -start_incremental
    foreach net $stray {
        puts "ECO: [$net getName] routed again in round $round"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
    set stray [stray_trunk_nets]
    puts "ECO: [llength $stray] clock trunk nets off $::env(CLOCK_LAYERS) after round $round"
}
puts "Routing: [routing_violations $stage_dir/drc.rpt] violations left"

if {[llength $stray]} {
    error "[llength $stray] clock trunk nets still leave $::env(CLOCK_LAYERS) after $::env(ECO_ROUNDS) rounds of routing again, such as [lmap net [lrange $stray 0 9] {$net getName}]"
}
puts "ECO: every clock trunk net on $::env(CLOCK_LAYERS) apart from pin access"

set_extraction_rules_file $::env(RCX_RULES)
extract_for_timing $::env(RCX_RULES)
report_stage
report_clock_skew
check_timed
check_supplies
save_stage
