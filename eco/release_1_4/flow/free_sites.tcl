# Free sites of a routed level, for cells added without moving any other
# A row gap left by the fill is free. Each new cell takes the nearest gap that holds it, in a
# row of its own height, on the site grid, with the row's orientation.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rows {}
foreach row [$block getRows] {
    lappend rows [list $row [[$row getBBox] yMin]]
}
set occupied [dict create]
set macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc place_near {inst x y} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set best {}
    foreach entry $::rows {
        lassign $entry row row_y
        if {abs($row_y - $y) > 40 * $::dbu} {
            continue
        }
        set site [$row getSite]
        if {[$site getHeight] != [$master getHeight]} {
            continue
        }
        set step [$site getWidth]
        set box [$row getBBox]
        set taken {}
        if {[dict exists $::occupied $row_y]} {
            set taken [dict get $::occupied $row_y]
        }
        set row_top [expr {$row_y + [$site getHeight]}]
        foreach macro $::macros {
            lassign $macro left bottom right top
            if {$bottom < $row_top && $top > $row_y} {
                lappend taken [list $left $right]
            }
        }
        set taken [lsort -integer -index 0 $taken]
        set start [$box xMin]
        foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
            lassign $span left right
            set gap_end [expr {min($left, [$box xMax])}]
            set want [expr {max($start, min($x - $width / 2, $gap_end - $width))}]
            set want [expr {[$box xMin] + (($want - [$box xMin] + $step - 1) / $step) * $step}]
            if {$want + $width <= $gap_end && $want >= $start} {
                set cost [expr {abs($want + $width / 2 - $x) + abs($row_y - $y)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $want $row_y [$row getOrient]]
                }
            }
            set start [expr {max($start, $right)}]
        }
    }
    if {![llength $best]} {
        error "no free site for [$inst getName] within 40 um of ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
    }
    lassign $best cost want row_y orient
    $inst setOrient $orient
    $inst setLocation $want $row_y
    $inst setPlacementStatus PLACED
    dict lappend ::occupied $row_y [list $want [expr {$want + $width}]]
}

