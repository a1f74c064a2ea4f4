# Floorplan: outline, tracks, macros and pins

source flow/common.tcl

read_views
read_verilog $::env(STAGE_IN)
link_design $design
read_constraints
check_timed

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Area to place
# Flops are counted at the size of their scan twin, which the scan stage swaps in.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin_name [regsub {^DFFHQNx([0-9])} [$master getName] {SDFHx\1}]
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin_name ne [$master getName] && $twin ne "NULL"} {
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}

# Outline
# The height is fixed by the settings, and the width is the one that meets the utilization
# in whole steps. Taps take about 1% of the rows at the kit's spacing.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set height $::env(DIE_HEIGHT)
set width_step $::env(WIDTH_STEP)
set placed_area [expr {1.01 * $cell_area + $macro_area}]
set width [expr {ceil($placed_area / $utilization / $height / $width_step) * $width_step}]
puts [format "Floorplan: %d cells (%d flops) %.1f um2, macros %.1f um2, die %.3f x %.3f um" \
    [llength [$block getInsts]] $flops $cell_area $macro_area $width $height]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $::env(SITE)

# Tracks
# Pitches are the kit's. M2 follows the cell rows. The offsets in TRACK_OFFSETS put M4 and M6
# half a pitch in from the edge, so that an outline in whole pitches is symmetric.
set offsets [dict create {*}$::env(TRACK_OFFSETS)]
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
foreach {layer x_offset x_pitch y_offset y_pitch} {
    M3 0.009 0.036 0.009 0.036
    M4 0.009 0.036 0.012 0.048
    M5 0.012 0.048 0.012 0.048
    M6 0.012 0.048 0.016 0.064
    M7 0.016 0.064 0.016 0.064
    M8 0.116 0.080 0.116 0.080
    M9 0.116 0.080 0.116 0.080
} {
    if {[dict exists $offsets $layer]} {
        set y_offset [dict get $offsets $layer]
    }
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Template macros
# Found by cell; sorted by name they are nominal classes 0-15, nominal 16-31, failure 0-15,
# failure 16-31. The nominal pair stands at the west end turned MY and the failure pair at
# the east end in R0, so that every pin column faces the datapath in the middle.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName] $inst
    }
}
set macros [lsort -dictionary -stride 2 -index 0 $macros]
if {[llength $macros] != 8} {
    error "expected four template macros, found [expr {[llength $macros] / 2}]"
}
set master [[lindex $macros 1] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# The macro is raised so that its M4 pins land on M4 tracks
set pin_layer [[ord::get_db_tech] findLayer M4]
set pin_pitch [$pin_layer getPitch]
set pin_offset [[$block findTrackGrid $pin_layer] getGridY]
set pin_offset [lindex $pin_offset 0]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] eq "M4"} {
                set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            }
        }
    }
}
set macro_y [expr {(($pin_offset - $pin_y) % $pin_pitch + $pin_pitch) % $pin_pitch / double($dbu)}]

set gap $::env(MACRO_GAP)
set west_inner [expr {ceil(($macro_width + $gap) / $site) * $site}]
set east_outer [expr {floor(($width - $macro_width) / $site) * $site}]
set east_inner [expr {floor(($east_outer - $gap - $macro_width) / $site) * $site}]
set spots [list 0 MY $west_inner MY $east_inner R0 $east_outer R0]
foreach {name inst} $macros {x orient} $spots {
    place_macro -macro_name $name -location [list $x $macro_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Keep-outs
# The halo clears rows beside every macro; between the two macros of a pair it clears the
# whole channel, which is left to the outer macro's pin wires.
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y) -row_min_width 5
check_macros

# Pins
# All signal pins go to the strip above the macros on the pin edge, on M4 and M6 at
# one-track spacing. The clock pin is placed first, on M6 in the middle of the strip.
set strip_bottom [expr {$height - $::env(PIN_STRIP)}]
place_pin -pin_name $::env(CLOCK_PORT) -layer $::env(CLOCK_PIN_LAYER) \
    -location [list $width [expr {$height - $::env(PIN_STRIP) / 2.0}]] -force_to_die_boundary
set edges {top left bottom right}
set exclude {}
foreach edge $edges name {north west south east} {
    if {$name ne $::env(PIN_EDGE)} {
        lappend exclude -exclude $edge:*
    } else {
        lappend exclude -exclude $edge:0-$strip_bottom
    }
}
place_pins -hor_layers $::env(PIN_LAYERS) -ver_layers M5 -min_distance 1 -min_distance_in_tracks {*}$exclude

report_design_area
save_stage
