# Global placement and scan stitching by location

source flow/common.tcl
load_stage

set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use [concat $::env(DONT_USE) $::env(DONT_USE_BEFORE_REPAIR)]

global_placement -density $::env(PLACE_DENSITY)

source flow/scan_units.tcl

# Placement region, ahead of the spares so that their clocks follow the region's flops
if {[info exists ::env(REGION_MEMBERS)]} {
    source flow/region.tcl
    hold_in_region $::env(REGION_NAME)
}

# Spare clusters
if {$::env(SPARE_CELLS) ne ""} {
    source flow/spares.tcl
    insert_spares
}

set async_ports {}
if {[info exists ::env(ASYNC_PORTS)]} {
    set async_ports $::env(ASYNC_PORTS)
}
find_scan_domains $async_ports

# A snake over bands of rows, so that each piece of the order covers one compact area
proc snake {units band} {
    set keyed {}
    foreach unit $units {
        lassign [unit_center $unit] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# Rings of one band around a pin, outermost first and alternating in direction, so that the
# order ends next to the pin. side is 1 for a pin that faces east and -1 for one facing west.
proc rings {units pin side band} {
    lassign $pin pin_x pin_y
    set keyed {}
    foreach unit $units {
        lassign [unit_center $unit] x y
        set dx [expr {($x - $pin_x) * $side}]
        set dy [expr {$y - $pin_y}]
        set ring [expr {int(hypot($dx, $dy) / $band)}]
        set angle [expr {atan2($dy, $dx)}]
        lappend keyed [list $ring [expr {$ring % 2 ? -$angle : $angle}] $unit]
    }
    lmap item [lsort -integer -decreasing -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

# An order of units in pieces of about the given numbers of flops. A unit goes to the piece in
# which its first flop falls.
proc cut {order sizes} {
    set pieces {}
    set piece {}
    set part 0
    set bound [lindex $sizes 0]
    set start 0
    foreach unit $order {
        while {$start >= $bound && $part < [llength $sizes] - 1} {
            lappend pieces $piece
            set piece {}
            incr part
            incr bound [lindex $sizes $part]
        }
        lappend piece $unit
        incr start [llength $unit]
    }
    lappend pieces $piece
    while {[llength $pieces] < [llength $sizes]} {
        lappend pieces {}
    }
    return $pieces
}

proc shares {total count} {
    set sizes {}
    for {set part 0} {$part < $count} {incr part} {
        lappend sizes [expr {($part + 1) * $total / $count - $part * $total / $count}]
    }
    return $sizes
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains through the partitions
# A top scan input that reaches a partition's scan input gets a segment of top flops ahead of
# that pin. The pin leaves the port's net, and the segment's last flop drives it.
set block_lengths [dict create]
if {[info exists ::env(BLOCK_SCAN_LENGTHS)]} {
    set block_lengths $::env(BLOCK_SCAN_LENGTHS)
}
set block_pins [dict create]
foreach {root indices} $::env(SCAN_CHAINS) {
    foreach index $indices {
        set net [[$block findBTerm scan_in\[$index\]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {$master ni $::env(BLOCKS)} {
                continue
            }
            if {![dict exists $block_lengths $master]} {
                error "scan_in\[$index\] feeds $master, whose chain length is not planned"
            }
            if {[dict exists $block_pins $index]} {
                error "scan_in\[$index\] feeds more than one partition pin"
            }
            dict set block_pins $index $iterm
        }
    }
}

proc block_length {index} {
    dict get $::block_lengths [[[[dict get $::block_pins $index] getInst] getMaster] getName]
}

proc pin_height {a b} {
    expr {[lindex [pin_center [dict get $::block_pins $a]] 1] - [lindex [pin_center [dict get $::block_pins $b]] 1]}
}

# Chains by location
# Each chain gets an equal share of the domain's flops and of the partition chains in it, each
# of these counted at its planned length. The units nearest a partition's scan pins fill its
# segments, in a sector for each pin. The rest are taken in a snake and cut into the top's own
# chains. QN feeds the next SI, so a chain inverts.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set planned $::env(SCAN_LENGTHS)
set table [open $stage_dir/scan_chains.rpt w]
puts $table "chain  clock  flops  next"
set overlong {}
foreach {root indices} $::env(SCAN_CHAINS) {
    set flops [dict get $domains $root]
    set band [expr {max($row_height, int(sqrt(2.0 * [$core dx] * [$core dy] / [llength $flops])))}]
    set units [units_of $flops]

    # Segment and chain sizes
    set fixed [lmap index $indices {expr {[dict exists $block_pins $index] ? [block_length $index] : 0}}]
    set quota [dict create]
    foreach index $indices own $fixed total [shares [tcl::mathop::+ [llength $flops] {*}$fixed] [llength $indices]] {
        if {$total < $own} {
            error "chain $index on $root cannot be as short as its partition chain of $own flops"
        }
        dict set quota $index [expr {$total - $own}]
    }

    # The units nearest each partition's pins, up to the sum of its segments
    set groups [dict create]
    foreach index $indices {
        if {[dict exists $block_pins $index]} {
            dict lappend groups [[dict get $block_pins $index] getInst] $index
        }
    }
    set anchors [dict create]
    set room [dict create]
    dict for {inst members} $groups {
        set points [lmap index $members {pin_center [dict get $block_pins $index]}]
        dict set anchors $inst [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
        dict set room $inst [tcl::mathop::+ {*}[lmap index $members {dict get $quota $index}]]
    }
    set candidates {}
    set number 0
    foreach unit $units {
        lassign [unit_center $unit] x y
        dict for {inst anchor} $anchors {
            lassign $anchor anchor_x anchor_y
            lappend candidates [list [expr {hypot($x - $anchor_x, $y - $anchor_y)}] $number $inst]
        }
        incr number
    }
    set taken [dict create]
    set near [dict create]
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance number inst
        if {[dict exists $taken $number] || [dict get $room $inst] <= 0} {
            continue
        }
        dict set taken $number $inst
        dict lappend near $inst [lindex $units $number]
        dict incr room $inst [expr {-[llength [lindex $units $number]]}]
    }

    # A sector of those units for each pin, by angle from the pins and in the pins' order along
    # the edge, then rings that end at the pin
    set pieces [dict create]
    dict for {inst members} $groups {
        lassign [dict get $anchors $inst] anchor_x anchor_y
        set side [expr {$anchor_x > [lindex [center $inst] 0] ? 1 : -1}]
        set members [lsort -command pin_height $members]
        set keyed {}
        foreach unit [dict get $near $inst] {
            lassign [unit_center $unit] x y
            lappend keyed [list [expr {atan2($y - $anchor_y, ($x - $anchor_x) * $side)}] $unit]
        }
        set sectors [cut [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}] \
            [lmap index $members {dict get $quota $index}]]
        foreach index $members sector $sectors {
            dict set pieces $index [rings $sector [pin_center [dict get $block_pins $index]] $side $band]
        }
    }

    # The rest in a snake, cut into the top's own chains
    set rest {}
    set number 0
    foreach unit $units {
        if {![dict exists $taken $number]} {
            lappend rest $unit
        }
        incr number
    }
    set own {}
    foreach index $indices {
        if {![dict exists $block_pins $index]} {
            lappend own $index
        }
    }
    foreach index $own chain [cut [snake $rest $band] [lmap index $own {dict get $quota $index}]] {
        dict set pieces $index $chain
    }

    # Stitching
    foreach index $indices {
        set chain [concat {*}[dict get $pieces $index]]
        set net [[$block findBTerm scan_in\[$index\]] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_in\[$index\]]
            [$block findBTerm scan_in\[$index\]] connect $net
        }
        if {[llength $chain] && [dict exists $first_stages [lindex $chain end]]} {
            error "chain $index would end on the synchronizer first stage [[lindex $chain end] getName]"
        }
        if {[dict exists $block_pins $index]} {
            set pin [dict get $block_pins $index]
            $pin disconnect
        }
        foreach inst $chain {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }

        if {[dict exists $block_pins $index]} {
            $pin connect $net
            set next "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
            set length [expr {[llength $chain] + [block_length $index]}]
            set parts "[llength $chain] at the top and up to [block_length $index] in [[$pin getInst] getName]"
            puts "Scan: chain $index on $root has [llength $chain] flops ahead of $next, at most $length in all"
        } else {
            set port [$block findBTerm scan_out\[$index\]]
            set tie [$port getNet]
            $port disconnect
            $port connect $net
            set next scan_out\[$index\]
            set length [llength $chain]
            set parts "all at the top"
            puts "Scan: chain $index on $root has [llength $chain] flops"

            # The constant that stood in for the chain goes once nothing reads it
            if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
                set cell [[lindex [$tie getITerms] 0] getInst]
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $tie
            }
        }
        puts $table [format "%5d  %s  %5d  %s" $index $root [llength $chain] $next]
        if {$length > [dict get $planned $root]} {
            lappend overlong "chain $index on $root: $length flops ($parts), over the planned [dict get $planned $root]"
        }
    }
}
close $table

# Planned lengths
if {[llength $overlong]} {
    error "scan chains longer than planned:\n[join $overlong \n]"
}

# Place again with the chains in, and legalize before any repair
global_placement -density $::env(PLACE_DENSITY) -incremental
detailed_placement
check_placement

check_timed
check_macros
check_supplies
report_design_area
save_stage
write_verilog $stage_dir/$design.v
