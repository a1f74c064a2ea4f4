# Clock wire length by layer on a routed level, trunk nets held to their assigned layers

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(WIRE_DEF)

set design $::env(DESIGN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double($::dbu)}
}

# Layers by routing level
proc layer_range {range} {
    lassign [split $range -] low high
    set levels {}
    for {set level [[$::tech findLayer $low] getRoutingLevel]} {$level <= [[$::tech findLayer $high] getRoutingLevel]} {incr level} {
        lappend levels $level
    }
    return $levels
}
set trunk_levels [layer_range $::env(CLOCK_LAYERS)]
set leaf_levels [layer_range $::env(CLOCK_LEAF_LAYERS)]
set lowest_trunk [lindex $trunk_levels 0]

# Pin access
# Trunk wire below the trunk layers is pin access when every point of the segment lies
# within PIN_ACCESS_UM of a pin of the same net (the pin's bounding box, grown by that
# distance). That takes in the via stack onto a buffer or gate pin and its short jogs, and
# nothing that runs on between cells.
set reach [expr {round($::env(PIN_ACCESS_UM) * $dbu)}]

# Clock nets
# From every port on a clock net, through buffers, inverters and clock gates. A net that
# reaches a register or macro clock pin is a leaf; every net above it is trunk, the nets into
# hardened blocks included.
set blocks $::env(BLOCKS)
set queue {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
        lappend queue $net
        puts "Clock port [$bterm getName]"
    }
}
if {![llength $queue]} {
    puts "CLOCK WIRES FAIL: no port drives a clock net in $::env(WIRE_DEF)"
    exit 1
}
set kind [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $kind [$net getName]]} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } elseif {![$master isBlock] || [$master getName] ni $blocks} {
            set leaf 1
        }
    }
    dict set kind [$net getName] [expr {$leaf ? "leaf" : "trunk"}]
}

# Pin boxes of a net, grown by the pin access distance
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $::reach}] [expr {[$box yMin] - $::reach}] \
            [expr {[$box xMax] + $::reach}] [expr {[$box yMax] + $::reach}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $::reach}] [expr {[$box yMin] - $::reach}] \
            [expr {[$box xMax] + $::reach}] [expr {[$box yMax] + $::reach}]]
    }
    return $boxes
}

# A segment is near a pin when every point of it lies in one of the grown pin boxes
proc near_pin {boxes x1 y1 x2 y2} {
    set horizontal [expr {$y1 == $y2}]
    lassign [lsort -integer [list [expr {$horizontal ? $x1 : $y1}] [expr {$horizontal ? $x2 : $y2}]]] low high
    set across [expr {$horizontal ? $y1 : $x1}]
    set spans {}
    foreach box $boxes {
        lassign $box left bottom right top
        if {$horizontal && ($across < $bottom || $across > $top)} {
            continue
        }
        if {!$horizontal && ($across < $left || $across > $right)} {
            continue
        }
        set from [expr {max($low, $horizontal ? $left : $bottom)}]
        set to [expr {min($high, $horizontal ? $right : $top)}]
        if {$from <= $to} {
            lappend spans [list $from $to]
        }
    }
    set reached $low
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {$from > $reached} {
            break
        }
        set reached [expr {max($reached, $to)}]
    }
    expr {$reached >= $high}
}

# Wire segments
# The decoder gives each path's points in order on the current layer; a via moves the path
# to its other layer, and a rectangle is a patch at the last point.
set length [dict create]
set access [dict create]
set outside {}
set unrouted {}
set net_count [dict create trunk 0 leaf 0]
dict for {name type} $kind {
    set net [$block findNet $name]
    dict incr net_count $type
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set boxes [pin_boxes $net]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    set layer ""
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
        if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                lassign $previous x1 y1
                lassign $point x2 y2
                set segment [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
                set level [$layer getRoutingLevel]
                dict set length $type [$layer getName] [expr {[dict exists $length $type [$layer getName]] ? [dict get $length $type [$layer getName]] + $segment : $segment}]
                if {$type eq "trunk" && $level ni $trunk_levels && $segment > 0} {
                    if {$level < $lowest_trunk && [near_pin $boxes $x1 $y1 $x2 $y2]} {
                        dict set access [$layer getName] [expr {[dict exists $access [$layer getName]] ? [dict get $access [$layer getName]] + $segment : $segment}]
                    } else {
                        lappend outside [list $name [$layer getName] $x1 $y1 $x2 $y2 $segment]
                    }
                }
            }
            set previous $point
            continue
        }
        if {$op == $odb::dbWireDecoder_RECT && $type eq "trunk" && [$layer getRoutingLevel] ni $trunk_levels} {
            lassign [$decoder getRect] left bottom right top
            lassign $previous x y
            set x1 [expr {$x + $left}]
            set y1 [expr {$y + $bottom}]
            set x2 [expr {$x + $right}]
            set y2 [expr {$y + $top}]
            if {$x2 - $x1 >= $y2 - $y1} {
                set middle [expr {($y1 + $y2) / 2}]
                set ends [list $x1 $middle $x2 $middle]
            } else {
                set middle [expr {($x1 + $x2) / 2}]
                set ends [list $middle $y1 $middle $y2]
            }
            if {[$layer getRoutingLevel] >= $lowest_trunk || ![near_pin $boxes {*}$ends]} {
                lappend outside [list $name [$layer getName] $x1 $y1 $x2 $y2 [expr {max($x2 - $x1, $y2 - $y1)}]]
            }
        }
    }
}

# Table by layer
set lines {}
lappend lines "Clock wires of $design from $::env(WIRE_DEF)"
lappend lines [format "Trunk layers %s, leaf layers %s, pin access within %s um of a pin" \
    $::env(CLOCK_LAYERS) $::env(CLOCK_LEAF_LAYERS) $::env(PIN_ACCESS_UM)]
lappend lines [format "%d trunk nets, %d leaf nets" [dict get $net_count trunk] [dict get $net_count leaf]]
lappend lines ""
lappend lines [format "%-6s %12s %12s %12s" layer "trunk um" "access um" "leaf um"]
set totals {0 0 0}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set trunk [expr {[dict exists $length trunk $name] ? [dict get $length trunk $name] : 0}]
    set pin [expr {[dict exists $access $name] ? [dict get $access $name] : 0}]
    set leaf [expr {[dict exists $length leaf $name] ? [dict get $length leaf $name] : 0}]
    if {$trunk == 0 && $leaf == 0} {
        continue
    }
    lappend lines [format "%-6s %12.2f %12.2f %12.2f" $name [um $trunk] [um $pin] [um $leaf]]
    set totals [list [expr {[lindex $totals 0] + $trunk}] [expr {[lindex $totals 1] + $pin}] [expr {[lindex $totals 2] + $leaf}]]
}
lappend lines [format "%-6s %12.2f %12.2f %12.2f" total {*}[lmap value $totals {um $value}]]

# Leaf wire off the leaf layers is told, not judged
set leaf_off 0
dict for {name value} [expr {[dict exists $length leaf] ? [dict get $length leaf] : {}}] {
    if {[[$tech findLayer $name] getRoutingLevel] ni $leaf_levels} {
        set leaf_off [expr {$leaf_off + $value}]
    }
}
lappend lines [format "Leaf wire off %s: %.2f um" $::env(CLOCK_LEAF_LAYERS) [um $leaf_off]]

# Verdict
set outside_length 0
foreach item $outside {
    set outside_length [expr {$outside_length + [lindex $item end]}]
}
lappend lines [format "Trunk wire off %s beyond pin access: %.2f um in %d shapes" \
    $::env(CLOCK_LAYERS) [um $outside_length] [llength $outside]]
foreach item [lrange [lsort -integer -decreasing -index end $outside] 0 19] {
    lassign $item name layer x1 y1 x2 y2 segment
    lappend lines [format "  %s %s (%.3f %.3f) (%.3f %.3f) %.3f um" $name $layer [um $x1] [um $y1] [um $x2] [um $y2] [um $segment]]
}
if {[llength $unrouted]} {
    lappend lines "Clock nets without wires: [llength $unrouted], such as [lrange $unrouted 0 9]"
}
if {[llength $outside] || [llength $unrouted]} {
    lappend lines "CLOCK WIRES FAIL"
} else {
    lappend lines "CLOCK WIRES PASS"
}

set file [open $::env(REPORT_FILE) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $outside] || [llength $unrouted]} {
    exit 1
}
