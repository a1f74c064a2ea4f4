# Spare clusters, inserted after the first global placement so that the stitcher chains their flops

# SPARE_CELLS lists master and count for one cluster. Gates and tie cells are dont-touch; the
# flops stay free for the clock tree and join the scan chains like any other flop.
proc insert_spares {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
    set dense_pitch [expr {round($::env(SPARE_DENSE_PITCH) * $dbu)}]
    set row_width [expr {round($::env(SPARE_ROW_WIDTH) * $dbu)}]

    # Cluster contents
    set contents {}
    set cluster_width 0
    foreach {name count} $::env(SPARE_CELLS) {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spare master $name is not in the libraries"
        }
        for {set n 0} {$n < $count} {incr n} {
            lappend contents $master
            incr cluster_width [$master getWidth]
        }
    }
    foreach name {TIEHIx1 TIELOx1} {
        set tie($name) [$db findMaster ${name}_ASAP7_75t_L]
        incr cluster_width [$tie($name) getWidth]
    }

    # Free row space: row pieces by height, less the fixed cells (taps) in them
    set rows [dict create]
    set orients [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
        dict set orients [$box yMin] [$row getOrient]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }

    # Placement regions hold their own members only
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            for {set y [expr {[$box yMin] / $row_height * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }

    # The free span of a width in a row nearest to x, within reach, or {}
    proc free_span {rows taken y x width reach} {
        if {![dict exists $rows $y]} {
            return {}
        }
        set blocked {}
        if {[dict exists $taken $y]} {
            set blocked [dict get $taken $y]
        }
        set best {}
        foreach piece [dict get $rows $y] {
            lassign $piece left right
            set starts [list $left [expr {$right - $width}] [expr {$x - $width / 2}]]
            foreach span $blocked {
                lappend starts [lindex $span 1] [expr {[lindex $span 0] - $width}]
            }
            foreach start $starts {
                set start [expr {$left + (($start - $left) / $::site_width) * $::site_width}]
                if {$start < $left || $start + $width > $right} {
                    continue
                }
                set clear 1
                foreach span $blocked {
                    if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
                        set clear 0
                        break
                    }
                }
                set gap [expr {abs($start + $width / 2 - $x)}]
                if {$clear && $gap <= $reach && ($best eq {} || $gap < [lindex $best 1])} {
                    set best [list $start $gap]
                }
            }
        }
        lindex $best 0
    }
    set ::site_width $site_width

    # Points: a staggered grid of the base pitch over the core, and of the dense pitch over the
    # boxes that hold the flops of the units named in SPARE_DENSE_UNITS
    set core [$block getCoreArea]
    set boxes {}
    foreach prefix $::env(SPARE_DENSE_UNITS) {
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            if {[string match SDF* [[$inst getMaster] getName]] && [string first $prefix [$inst getName]] == 0} {
                lassign [center $inst] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} {
            error "no flops of $prefix, named in SPARE_DENSE_UNITS"
        }
        lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    proc in_boxes {boxes x y} {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                return 1
            }
        }
        return 0
    }
    set points {}
    foreach {step dense} [list $dense_pitch 1 $pitch 0] {
        if {$dense && ![llength $boxes]} {
            continue
        }
        set rise [expr {round($step * sqrt(3.0) / 2)}]
        set line 0
        for {set y [expr {[$core yMin] + $rise / 2}]} {$y < [$core yMax]} {incr y $rise} {
            set shift [expr {$line % 2 ? $step / 2 : 0}]
            for {set x [expr {[$core xMin] + $step / 4 + $shift}]} {$x < [$core xMax]} {incr x $step} {
                if {[in_boxes $boxes $x $y] == $dense} {
                    lappend points [list $x $y $step]
                }
            }
            incr line
        }
    }

    # Domains of the flops near a point decide its flops' clock
    find_scan_domains {}
    set flops_at {}
    dict for {inst root} $::clock {
        lappend flops_at [concat [center $inst] $root]
    }
    set radius [expr {round($::env(SPARE_DOMAIN_RADIUS) * $dbu)}]
    set clock_nets [dict create]
    foreach root [lsort -unique [dict values $::clock]] {
        dict set clock_nets $root [[$block findBTerm $root] getNet]
    }
    set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

    # SPARE_FLOPS gives a clock's spare flops another master, such as the slow flop of its domain
    set flop_masters [dict create]
    if {[info exists ::env(SPARE_FLOPS)]} {
        foreach {root name} $::env(SPARE_FLOPS) {
            set master [$db findMaster $name]
            if {$master eq "NULL"} {
                error "spare flop master $name is not in the libraries"
            }
            dict set flop_masters $root $master
        }
    }

    # Soft blockages keep logic out of the channels' interiors, and spares too
    set soft {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Clusters: each point moves to the nearest free space within half its pitch, and is dropped
    # if it lands within 0.6 of a pitch of a cluster already placed
    set placed {}
    set number 0
    set dropped 0
    set report [open $::stage_dir/spare_clusters.rpt w]
    puts $report "cluster  x um     y um     clocks             cells"
    foreach point $points {
        lassign $point x y step
        set reach [expr {$step / 2}]
        set rows_near {}
        foreach row_y [dict keys $rows] {
            if {abs($row_y + $row_height / 2 - $y) <= $reach} {
                lappend rows_near [list [expr {abs($row_y + $row_height / 2 - $y)}] $row_y]
            }
        }
        set anchor {}
        set best Inf
        foreach item $rows_near {
            set start [free_span $rows $taken [lindex $item 1] $x $row_width $reach]
            if {$start eq {}} {
                continue
            }
            set gap [expr {hypot($start + $row_width / 2 - $x, [lindex $item 0])}]
            if {$gap < $best} {
                set anchor [list [expr {$start + $row_width / 2}] [lindex $item 1]]
                set best $gap
            }
        }
        if {$anchor eq {}} {
            puts $report [format "dropped  %7.2f  %7.2f  no free row space within %.1f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$reach / double($dbu)}]]
            incr dropped
            continue
        }
        lassign $anchor x row_y
        set blocked 0
        foreach box $soft {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $row_y >= $y0 && $row_y <= $y1} {
                set blocked 1
            }
        }
        if {$blocked} {
            puts $report [format "dropped  %7.2f  %7.2f  in a soft blockage" [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]]
            incr dropped
            continue
        }
        set near 0
        foreach other $placed {
            if {hypot([lindex $other 0] - $x, [lindex $other 1] - $row_y) < 0.6 * [lindex $other 2]} {
                set near 1
            }
        }
        if {$near} {
            puts $report [format "dropped  %7.2f  %7.2f  near a cluster" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            incr dropped
            continue
        }

        # Clock of the most flops within the radius
        set votes [dict create]
        foreach flop $flops_at {
            lassign $flop fx fy root
            if {hypot($fx - $x, $fy - $row_y) <= $radius} {
                dict incr votes $root
            }
        }
        # The flops take SPARE_FIRST_CLOCK or else the clock of most flops within the radius, and
        # a cluster where another clock has SPARE_DOMAIN_MIN flops or more gives it the second
        set ranked [lsort -integer -decreasing -stride 2 -index 1 [concat core_clk 0 $votes]]
        set root [lindex $ranked 0]
        if {[info exists ::env(SPARE_FIRST_CLOCK)]} {
            set root $::env(SPARE_FIRST_CLOCK)
        }
        set flop_roots [list $root $root]
        foreach {name count} $ranked {
            if {$name ne $root && $count >= $::env(SPARE_DOMAIN_MIN)} {
                set flop_roots [list $root $name]
                break
            }
        }

        # Cells in rows around the anchor, row by row outwards, each row filled up to the row width
        set prefix spare_$number
        set high [odb::dbNet_create $block ${prefix}_hi]
        set low [odb::dbNet_create $block ${prefix}_lo]
        set cells [list $tie(TIEHIx1) ${prefix}_tiehi $tie(TIELOx1) ${prefix}_tielo]
        set index 0
        set flop_root [dict create]
        foreach master $contents {
            if {[string match SDF* [$master getName]]} {
                set flop_clock [lindex $flop_roots [expr {min([dict size $flop_root], [llength $flop_roots] - 1)}]]
                dict set flop_root ${prefix}_$index $flop_clock
                if {[dict exists $flop_masters $flop_clock]} {
                    set master [dict get $flop_masters $flop_clock]
                }
            }
            lappend cells $master ${prefix}_$index
            incr index
        }
        set tied 0
        set order {}
        for {set step_row 0} {$step_row < 8} {incr step_row} {
            lappend order [expr {$row_y + $step_row * $row_height}] [expr {$row_y - ($step_row + 1) * $row_height}]
        }
        set box {}
        foreach row $order {
            if {![llength $cells]} {
                break
            }
            set chunk {}
            set width 0
            while {[llength $cells] && ($width == 0 || $width + [[lindex $cells 0] getWidth] <= $row_width)} {
                lappend chunk [lindex $cells 0] [lindex $cells 1]
                incr width [[lindex $cells 0] getWidth]
                set cells [lrange $cells 2 end]
            }
            set start [free_span $rows $taken $row $x $width [expr {$row_width * 2}]]
            if {$start eq {}} {
                set cells [concat $chunk $cells]
                continue
            }
            dict lappend taken $row [list $start [expr {$start + $width}]]
            foreach {master name} $chunk {
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient [dict get $orients $row]
                $inst setLocation $start $row
                $inst setPlacementStatus FIRM
                incr start [$master getWidth]
                set type [[$inst getMaster] getName]
                if {[string match TIEHI* $type]} {
                    [$inst findITerm H] connect $high
                    $inst setDoNotTouch 1
                } elseif {[string match TIELO* $type]} {
                    [$inst findITerm L] connect $low
                    $inst setDoNotTouch 1
                } elseif {[string match SDF* $type]} {
                    [$inst findITerm D] connect $low
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm CLK] connect [dict get $clock_nets [dict get $flop_root $name]]
                    [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_qn]
                } else {
                    # Inputs alternate between the two tie nets, so that each drives half the cluster
                    set tie_net [expr {$tied % 2 ? $high : $low}]
                    incr tied
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie_net
                        }
                    }
                    $inst setDoNotTouch 1
                }
            }
        }
        if {[llength $cells]} {
            error "spare cluster $number at ([expr {$x / double($dbu)}], [expr {$row_y / double($dbu)}]) found no room for [expr {[llength $cells] / 2}] cells"
        }
        $high setDoNotTouch 1
        $low setDoNotTouch 1
        lappend placed [list $x $row_y $step]
        puts $report [format "%7d  %7.2f  %7.2f  %-17s  %d" $number [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}] [join [lsort -unique $flop_roots] ,] [expr {[llength $contents] + 2}]]
        incr number
    }
    close $report
    global_connect
    set area [expr {$number * ($cluster_width * double($row_height)) / $dbu / $dbu}]
    puts [format "Spares: %d clusters of %d cells, %.1f um2, %d grid points dropped" $number [expr {[llength $contents] + 2}] $area $dropped]
}
