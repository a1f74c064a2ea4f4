# Picture of a placed or routed level, read from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
}
set options [list -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# Close view of the cells that IMAGE_FOCUS matches, highlighted with their signal nets
# Elsewhere signal wires are hidden, so the cells, the macros and the clock tree show.
if {[info exists ::env(IMAGE_FOCUS)]} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[string match $::env(IMAGE_FOCUS) [$inst getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $boxes]} {
        error "no cell matches $::env(IMAGE_FOCUS)"
    }
    set margin [expr {$::env(IMAGE_MARGIN) * $units}]
    set area [list \
        [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin) / double($units)}] \
        [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin) / double($units)}] \
        [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin) / double($units)}] \
        [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin) / double($units)}]]
    select -type Inst -name $::env(IMAGE_FOCUS) -highlight 0
    foreach net $::env(IMAGE_FOCUS_NETS) {
        select -type Net -name $net -highlight 1
    }
    lappend options -area $area -display_option {Nets/Signal false}
} else {
    lappend options -display_option {Nets/Signal false}
}
save_image {*}$options [file normalize $::env(IMAGE_FILE)]
