# Floorplan: outline, tracks, macros and pins

source flow/common.tcl

read_views
read_verilog $::env(STAGE_IN)
link_design $design
read_constraints
check_timed

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double($::dbu)}
}
proc snap {value step {round ceil}} {
    expr {[tcl::mathfunc::$round [expr {double($value) / $step - 1e-9}]] * $step}
}

# Area to place
# Flops count at the size of their scan twin, which the scan stage swaps in.
set cell_area 0.0
set macro_area 0.0
set blocks {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] in $::env(BLOCKS)} {
        lappend blocks [$inst getName] $inst
        continue
    }
    if {[$master isBlock]} {
        lappend macros [$inst getName] $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_(.*)$} [$master getName] -> drive flavour]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_$flavour]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set blocks [lsort -dictionary -stride 2 -index 0 $blocks]
set macros [lsort -dictionary -stride 2 -index 0 $macros]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(SITE)] ne "NULL"} {
        set site [um [[$lib findSite $::env(SITE)] getWidth]]
    }
}

# Height above the origin at which a macro's M4 pins land on M4 tracks
proc pin_rise {master} {
    set layer [$::tech findLayer M4]
    set pitch [$layer getPitch]
    set offset [expr {round([dict get $::env(TRACK_OFFSETS) M4] * $::dbu)}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            return [um [expr {(($offset - $pin_y) % $pitch + $pitch) % $pitch}]]
        }
    }
    return 0
}

# Outline
# The outline is frozen with the RTL and given by the settings. The stage stops when the
# netlist no longer fits it at the planned utilization, with taps at about 1% of the rows.
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
if {![llength $blocks]} {
    set needed [expr {(1.01 * $cell_area + $macro_area) / $utilization}]
    set room [expr {$width * $height}]
} else {
    # Four partitions in the quadrants, a channel between north and south, and a spine in the
    # middle that holds the top's cells, banks and the hold buffers that the banks need.
    set partition [[lindex $blocks 1] getMaster]
    set block_width [um [$partition getWidth]]
    set block_height [um [$partition getHeight]]
    set channel [expr {$height - 2 * $block_height}]
    set spine [expr {$width - 2 * $block_width}]
    if {$channel <= 0 || $channel > $::env(CHANNEL_LIMIT) || $spine <= 0} {
        error [format "outline %.3f x %.3f um leaves a %.3f um channel and a %.3f um spine for %.3f x %.3f um partitions" \
            $width $height $channel $spine $block_width $block_height]
    }
    set needed [expr {((1.01 + $::env(HOLD_MARGIN) / 100.0) * $cell_area + $macro_area) / $utilization}]
    set room [expr {$spine * $height + 2 * $block_width * $channel}]
}
if {$needed > $room} {
    error [format "the netlist needs %.1f um2 at %s%%, and the outline %.3f x %.3f um leaves %.1f um2" \
        $needed $::env(CORE_UTILIZATION) $width $height $room]
}
puts [format "Floorplan: %d cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, %.1f of %.1f um2 needed" \
    [llength [$block getInsts]] $cell_area $macro_area $width $height $needed $room]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $::env(SITE)

# Tracks
# Pitches are the kit's, and M2 follows the cell rows. The offsets in TRACK_OFFSETS put M4 and
# M6 half a pitch in from the edge, so that an outline in whole pitches is symmetric and
# mirrored copies of a partition keep every pin on track.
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

if {![llength $blocks]} {
    # Template macros
    # Sorted by name they hold nominal classes 0-15, nominal 16-31, failure 0-15 and failure
    # 16-31. The nominal pair stands at the west end turned MY and the failure pair at the east
    # end in R0, so that every pin column faces the datapath in the middle.
    if {[llength $macros] != 8} {
        error "expected four template macros, found [expr {[llength $macros] / 2}]"
    }
    set master [[lindex $macros 1] getMaster]
    set macro_width [um [$master getWidth]]
    set rise [pin_rise $master]
    set gap $::env(MACRO_GAP)
    set west_inner [snap [expr {$macro_width + $gap}] $site]
    set east_outer [snap [expr {$width - $macro_width}] $site floor]
    set east_inner [snap [expr {$east_outer - $gap - $macro_width}] $site floor]
    foreach {name inst} $macros {x orient} [list 0 MY $west_inner MY $east_inner R0 $east_outer R0] {
        place_macro -macro_name $name -location [list $x $rise] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
} else {
    # Partitions
    # Sorted by name, u_match0 to u_match3 go south-west, north-west, south-east and
    # north-east, turned so that every pin strip faces the spine next to the channel.
    if {[llength $blocks] != 8} {
        error "expected four partitions, found [expr {[llength $blocks] / 2}]"
    }
    set north [expr {$block_height + $channel}]
    set east [expr {$block_width + $spine}]
    # The rows end a fraction of a row below the die, so the copies are placed by the database
    foreach {name inst} $blocks {x y} [list 0 0 0 $north $east 0 $east $north] orient $::env(BLOCK_ORIENTS) {
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
            set dx [expr {round($x * $dbu) - [$box xMin]}]
            set dy [expr {round($y * $dbu) - [$box yMin]}]
            set origin [$inst getLocation]
            $inst setLocation [expr {[lindex $origin 0] + $dx}] [expr {[lindex $origin 1] + $dy}]
        }
        puts "Partition $name at ($x, $y) $orient"
    }

    # Channels
    # Only the port registers sit at the mouths. Global placement keeps out of the rest of
    # each channel, which carries the buses to the spine; the soft blockage still lets the
    # taps stand there and repair put buffers on the long wires.
    set mouth $::env(CHANNEL_MOUTH)
    foreach {x0 x1} [list $mouth $block_width [expr {$block_width + $spine}] [expr {$width - $mouth}]] {
        set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($block_height * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round(($block_height + $channel) * $dbu)}]]
        $blockage setSoft
    }

    # Frame banks
    # Two columns back to back in the middle of the spine, pins facing out, four banks at the
    # south end and four at the north end. The gather fills the spine between the two groups,
    # next to the partitions' pin strips. The columns stand BANK_COLUMN_GAP apart, because
    # obstructions 10 nm apart break the spacing rules; the gap is a whole number of sites and
    # of M3 and M5 pitches, so the west column's pins keep their place on the tracks.
    if {[llength $macros] != 16} {
        error "expected eight frame banks, found [expr {[llength $macros] / 2}]"
    }
    set master [[lindex $macros 1] getMaster]
    set bank_width [um [$master getWidth]]
    set bank_height [um [$master getHeight]]
    set rise [pin_rise $master]
    set pitch [um [[$tech findLayer M4] getPitch]]
    set middle [expr {$block_width + $spine / 2.0}]
    set west_x [expr {[snap [expr {$middle - $bank_width}] $site floor] - $::env(BANK_COLUMN_GAP)}]
    set east_x [snap $middle $site]
    set stack [snap [expr {$bank_height + $::env(BANK_GAP)}] $pitch]
    set core_top [um [[$block getCoreArea] yMax]]
    set top [expr {[snap [expr {$core_top - $bank_height - $rise}] $pitch floor] + $rise}]
    set spots [list \
        $west_x $rise R0 $east_x $rise MY \
        $west_x [expr {$rise + $stack}] R0 $east_x [expr {$rise + $stack}] MY \
        $west_x [expr {$top - $stack}] R0 $east_x [expr {$top - $stack}] MY \
        $west_x $top R0 $east_x $top MY]
    foreach {name inst} $macros {x y orient} $spots {
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
}

# Keep-outs
# The halo clears rows beside every macro. Between the two template macros of a pair it
# clears the whole channel, which is left to the outer macro's pin wires.
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y) -row_min_width 5
check_macros

# Pins
# A partition has every signal pin in the strip above its macros on the pin edge, on M4 and
# M6 at one-track spacing, and the clock pin on M6 near the middle of that strip. The top has
# the pixel port at the west mouth of the channel, the fabric ports at the east mouth, clock,
# reset and scan inputs at the south end of the spine and the scan outputs at its north end.

# Supply straps on a pin layer run out to the die edge, and a signal pin beside them has no
# room for its vias. Each group of straps, widened by a margin, is kept free of pins: bands
# along the x axis for straps on vertical layers, along the y axis for horizontal ones.
set pin_layers [concat $::env(PIN_LAYERS) $::env(CLOCK_PIN_LAYER)]
if {[info exists ::env(VERTICAL_PIN_LAYERS)]} {
    lappend pin_layers {*}$::env(VERTICAL_PIN_LAYERS)
}
proc strap_bands {direction extent} {
    set bands {}
    foreach {layer strap_width spacing pitch offset} $::env(PDN_STRAPS) {
        if {$layer ni $::pin_layers || [[$::tech findLayer $layer] getDirection] ne $direction} {
            continue
        }
        for {set at $offset} {$at < $extent} {set at [expr {$at + $pitch}]} {
            set low [expr {max(0.0, $at - $strap_width / 2 - $::env(PIN_STRAP_MARGIN))}]
            set high [expr {min($extent, $at + 1.5 * $strap_width + $spacing + $::env(PIN_STRAP_MARGIN))}]
            lappend bands [list $low $high]
        }
    }
    return $bands
}
set bands(left) [strap_bands HORIZONTAL $height]
set bands(right) $bands(left)
set bands(bottom) [strap_bands VERTICAL $width]
set bands(top) $bands(bottom)

# A spot clear of the bands: the place asked for, or the middle of the nearest free gap
proc clear_spot {position bands} {
    set gaps {}
    set start -1e9
    foreach band [lsort -real -index 0 $bands] {
        lassign $band low high
        if {$low > $start} {
            lappend gaps [list $start $low]
        }
        set start [expr {max($start, $high)}]
    }
    lappend gaps [list $start 1e9]
    set best ""
    foreach gap $gaps {
        lassign $gap low high
        if {$position >= $low && $position <= $high} {
            return $position
        }
        set middle [expr {($low + $high) / 2.0}]
        if {$low > -1e9 && $high < 1e9 && ($best eq "" || abs($middle - $position) < abs($best - $position))} {
            set best $middle
        }
    }
    return $best
}

# The clock pin also keeps clear of macros and partitions that stand at its edge, with their halo
proc macro_bands {edge} {
    set bands {}
    set halo_x $::env(MACRO_HALO_X)
    set halo_y $::env(MACRO_HALO_Y)
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}] x0 y0 x1 y1
        set along [expr {$edge in {bottom top} ? [list [expr {$x0 - $halo_x}] [expr {$x1 + $halo_x}]] \
            : [list [expr {$y0 - $halo_y}] [expr {$y1 + $halo_y}]]}]
        set at_edge [dict get [dict create bottom [expr {$y0 <= $halo_y}] top [expr {$y1 >= $::height - $halo_y}] \
            left [expr {$x0 <= $halo_x}] right [expr {$x1 >= $::width - $halo_x}]] $edge]
        if {$at_edge} {
            lappend bands $along
        }
    }
    return $bands
}

set exclude {}
foreach edge {left right bottom top} {
    foreach band $bands($edge) {
        lappend exclude -exclude $edge:[format %.3f-%.3f {*}$band]
    }
}

if {![llength $blocks]} {
    set strip_bottom [expr {$height - $::env(PIN_STRIP)}]
    foreach edge {top left bottom right} name {north west south east} {
        if {$name ne $::env(PIN_EDGE)} {
            lappend exclude -exclude $edge:*
        } else {
            lappend exclude -exclude $edge:0-$strip_bottom
            set clock_y [clear_spot [expr {$height - $::env(PIN_STRIP) / 2.0}] \
                [concat $bands($edge) [macro_bands $edge]]]
        }
    }
    place_pin -pin_name $::env(CLOCK_PORT) -layer $::env(CLOCK_PIN_LAYER) \
        -location [list $width $clock_y] -force_to_die_boundary
    place_pins -hor_layers $::env(PIN_LAYERS) -ver_layers M5 -min_distance 1 -min_distance_in_tracks {*}$exclude
} else {
    set clock_x [clear_spot [expr {$block_width + $spine / 2.0}] [concat $bands(bottom) [macro_bands bottom]]]
    place_pin -pin_name $::env(CLOCK_PORT) -layer $::env(CLOCK_PIN_LAYER) \
        -location [list $clock_x 0] -force_to_die_boundary
    set mouth [list $block_height [expr {$block_height + $channel}]]
    set span [list [expr {$block_width + $::env(MACRO_HALO_X)}] [expr {$block_width + $spine - $::env(MACRO_HALO_X)}]]
    foreach side {west east south north} edge {left right bottom top} range [list $mouth $mouth $span $span] {
        set names {}
        foreach bterm [$block getBTerms] {
            foreach pattern $::env(PINS_[string toupper $side]) {
                if {[string match $pattern [$bterm getName]] && [$bterm getName] ne $::env(CLOCK_PORT)} {
                    lappend names [$bterm getName]
                }
            }
        }
        set_io_pin_constraint -pin_names $names -region $edge:[join $range -]
    }
    place_pins -hor_layers $::env(PIN_LAYERS) -ver_layers $::env(VERTICAL_PIN_LAYERS) \
        -min_distance 1 -min_distance_in_tracks {*}$exclude
}

report_design_area
save_stage
