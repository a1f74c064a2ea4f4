# Placement region for a group of flops beside the logic that they read

# The flops named by REGION_MEMBERS go into an exclusive region centred on the flops named by
# REGION_ANCHOR, sized for the members at REGION_UTILIZATION
proc hold_in_region {name} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set members {}
    set anchors {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        foreach prefix $::env(REGION_MEMBERS) {
            if {[string first $prefix [$inst getName]] == 0} {
                lappend members $inst
                set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
            }
        }
        foreach prefix $::env(REGION_ANCHOR) {
            if {[string first $prefix [$inst getName]] == 0} {
                lappend anchors $inst
            }
        }
    }
    if {![llength $members] || ![llength $anchors]} {
        error "region $name has [llength $members] members and [llength $anchors] anchor flops"
    }

    # Centre, clipped so that the box stays inside the core
    set x [expr {[tcl::mathop::+ {*}[lmap inst $anchors {lindex [center $inst] 0}]] / [llength $anchors]}]
    set y [expr {[tcl::mathop::+ {*}[lmap inst $anchors {lindex [center $inst] 1}]] / [llength $anchors]}]
    set side [expr {round(sqrt($area / $::env(REGION_UTILIZATION)))}]
    set core [$block getCoreArea]
    set x0 [expr {max([$core xMin], min([$core xMax] - $side, $x - $side / 2))}]
    set y0 [expr {max([$core yMin], min([$core yMax] - $side, $y - $side / 2))}]
    if {[info exists ::env(REGION_EAST_LIMIT)]} {
        set x0 [expr {min($x0, round($::env(REGION_EAST_LIMIT) * $dbu) - $side)}]
    }

    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
        $inst setLocation [expr {$x0 + $side / 2}] [expr {$y0 + $side / 2}]
    }
    puts [format "Region %s: %d flops in %.2f x %.2f um at (%.2f, %.2f)" $name [llength $members] \
        [expr {$side / double($dbu)}] [expr {$side / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}
