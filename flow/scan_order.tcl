# Scan order along the clock tree
# The chains are stitched by location before the tree exists, so most links joined flops on
# different leaf nets, and each such link needed a hold cell for the skew between them. Here
# every chain keeps its flops and its two ends, and its units are grouped by the leaf net of
# their clock. A join between groups costs hold: the capture clock's lead over the launch
# clock, and the on-chip variation (SCAN_ORDER_OCV) of the clock paths below the net that
# the two groups share. From the group with the latest clock at FF, each next group is the
# nearest one whose join costs at most SCAN_JOIN_BUDGET, or else the cheapest. Ordered by
# cost alone, the chains doubled their wire, and setup repair buffered 1,400 of the longer
# links off the functional loads of their flops.

source flow/scan_units.tcl
find_scan_domains $::env(ASYNC_PORTS)
set block [ord::get_db_block]

# The scan pins that a net reaches, through buffers
proc scan_sinks {net} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend sinks $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
            lappend sinks $iterm
        } elseif {$master in $::env(BLOCKS) && [string match scan_in* $pin]} {
            lappend sinks $iterm
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend sinks {*}[scan_sinks $out]
            }
        }
    }
    return $sinks
}

proc only_sink {net what} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
        error "[$net getName] ($what) reaches [llength $sinks] scan pins"
    }
    lindex $sinks 0
}

proc is_scan_flop_pin {sink} {
    expr {[$sink getTypeName] eq "dbITerm" && [[$sink getMTerm] getName] eq "SI"}
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Items in the order of a nearest-neighbour walk from a point; returns the order and the end point
proc walk {items places from} {
    set left $items
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach item $left {
            set gap [distance $from [dict get $places $item]]
            if {$gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
            incr index
        }
        set item [lindex $left $best]
        lappend order $item
        set from [dict get $places $item]
        set left [lreplace $left $best $best]
    }
    list $order $from
}

# Clock nets from the root down to a leaf net, through buffers, inverters and clock gates
proc clock_path {net} {
    set path [list $net]
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return $path
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $path
        }
        set net [$input getNet]
        set path [linsert $path 0 $net]
    }
}

# Arrival at FF of a clock net, at its driver
proc net_arrival {net root} {
    if {[dict exists $::net_arrivals $net]} {
        return [dict get $::net_arrivals $net]
    }
    set at 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set at [rise_arrival $root $pin FF]
            if {$at eq ""} {
                error "no arrival of $root at [get_full_name $pin]"
            }
        }
    }
    dict set ::net_arrivals $net $at
    return $at
}

# Hold that a link from a flop on one leaf net to a flop on another gives away
proc join_cost {from to root} {
    set shared {}
    foreach a [dict get $::clock_paths $from] b [dict get $::clock_paths $to] {
        if {$a ne $b} {
            break
        }
        set shared $a
    }
    set common [net_arrival $shared $root]
    set launch [dict get $::arrivals $from]
    set capture [dict get $::arrivals $to]
    expr {max(0.0, $capture - $launch) + $::env(SCAN_ORDER_OCV) * ($launch + $capture - 2.0 * $common)}
}

set clock_paths [dict create]
set net_arrivals [dict create]

# Chains as stitched
set chains [dict create]
foreach {root indices} $::env(SCAN_CHAINS) {
    foreach index $indices {
        set net [[$block findBTerm scan_in\[$index\]] getNet]
        set sink [only_sink $net "scan_in\[$index\]"]
        set flops {}
        while {[is_scan_flop_pin $sink]} {
            set flop [$sink getInst]
            if {[dict get $clock $flop] ne $root} {
                error "chain $index on $root passes [$flop getName] on [dict get $clock $flop]"
            }
            lappend flops $flop
            set sink [only_sink [[$flop findITerm QN] getNet] [$flop getName]]
        }
        dict set chains $index [list $root $flops $sink]
    }
}

# The end of a chain that is rewired: a partition pin, or the input of the scan output's buffer
proc end_pin {sink} {
    if {[$sink getTypeName] eq "dbITerm"} {
        return $sink
    }
    set iterms [[$sink getNet] getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
        set inst [[lindex $iterms 0] getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            return [$inst findITerm A]
        }
    }
    return $sink
}

# New orders
set table [open $stage_dir/scan_order.rpt w]
puts $table "chain  clock     flops  groups  joins  worst join ps  wire before um  after um"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set freed {}
set total_before 0.0
set total_after 0.0
dict for {index chain} $chains {
    lassign $chain root flops sink
    set units [units_of $flops]

    # Groups by leaf net, each with its arrival at FF
    set groups [dict create]
    set ::arrivals [dict create]
    set places [dict create]
    foreach unit $units {
        set leaf [[[lindex $unit end] findITerm CLK] getNet]
        dict lappend groups $leaf $unit
        dict set places $unit [unit_center $unit]
        if {![dict exists $::arrivals $leaf]} {
            set pin [get_pins [[lindex $unit end] getName]/CLK]
            set at [rise_arrival $root $pin FF]
            if {$at eq ""} {
                error "no arrival of $root at [get_full_name $pin]"
            }
            dict set ::arrivals $leaf $at
            dict set ::clock_paths $leaf [clock_path $leaf]
        }
    }

    # Groups by the cost of their joins and by location; in a group, by location
    set centers [dict create]
    dict for {leaf members} $groups {
        set points [lmap unit $members {dict get $places $unit}]
        dict set centers $leaf [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    }
    set left [dict keys [lsort -real -decreasing -stride 2 -index 1 $::arrivals]]
    set leaf [lindex $left 0]
    set left [lrange $left 1 end]
    set from [dict get $centers $leaf]
    set order {}
    set worst 0.0
    while 1 {
        lassign [walk [dict get $groups $leaf] $places $from] walked from
        lappend order {*}$walked
        if {![llength $left]} {
            break
        }
        set best {}
        set best_key {Inf Inf}
        foreach next $left {
            set cost [join_cost $leaf $next $root]
            set gap [distance $from [dict get $centers $next]]
            set key [expr {$cost <= $::env(SCAN_JOIN_BUDGET) ? [list 0 $gap] : [list $cost $gap]}]
            if {[lindex $key 0] < [lindex $best_key 0] || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                set best $next
                set best_key $key
                set best_cost $cost
            }
        }
        set worst [expr {max($worst, $best_cost)}]
        set left [lsearch -all -inline -not -exact $left $best]
        set leaf $best
    }

    # Wire along the chain, from unit to unit
    set before 0.0
    set after 0.0
    foreach a [lrange $units 0 end-1] b [lrange $units 1 end] {
        set before [expr {$before + [distance [dict get $places $a] [dict get $places $b]] / double($dbu)}]
    }
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
        set after [expr {$after + [distance [dict get $places $a] [dict get $places $b]] / double($dbu)}]
    }
    set total_before [expr {$total_before + $before}]
    set total_after [expr {$total_after + $after}]

    # Stitching again
    set new_flops [concat {*}$order]
    if {[lsort $new_flops] ne [lsort $flops]} {
        error "chain $index lost or gained flops in the new order"
    }
    set net [[[lindex $flops 0] findITerm SI] getNet]
    set end [end_pin $sink]
    foreach flop $flops {
        set si [$flop findITerm SI]
        lappend freed [$si getNet]
        $si disconnect
    }
    lappend freed [$end getNet]
    $end disconnect
    foreach flop $new_flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $end connect $net
    if {[dict exists $first_stages [lindex $new_flops end]]} {
        error "chain $index would end on the synchronizer first stage [[lindex $new_flops end] getName]"
    }
    puts $table [format "%5d  %-8s  %5d  %6d  %5d  %13.1f  %14.0f  %8.0f" $index $root [llength $new_flops] \
        [dict size $groups] [expr {[dict size $groups] - 1}] $worst $before $after]
}
close $table

# Buffers that drove only scan pins now drive nothing
set removed 0
while {[llength $freed]} {
    set next {}
    foreach net [lsort -unique $freed] {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
            continue
        }
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend next $input
        }
    }
    set freed $next
}
puts [format "Scan: chains ordered along the clock tree, %d buffers left without loads removed, chain wire %.0f um from %.0f um" \
    $removed $total_after $total_before]
