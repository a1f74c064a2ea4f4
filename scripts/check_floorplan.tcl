# Holds a placed level and its flow settings to the floorplan and scan targets

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}
proc pass {message} {
    puts "ok: $message"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set design $::env(DESIGN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    expr {$value / double($::dbu)}
}
proc on_grid {value step} {
    set steps [expr {$value / $step}]
    expr {abs($steps - round($steps)) < 1e-6}
}
proc center_x {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0}
}

# Pin side of a macro: the side of its first signal pin
proc pin_side {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return [expr {[lindex [$iterm getAvgXY] 1] > [center_x $inst] ? "east" : "west"}]
        }
    }
    return none
}

set partitions {}
set macros {}
set flops {}
set placed 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[um [$box dx]] * [um [$box dy]]}]
    if {[$master getName] in $::env(BLOCKS)} {
        lappend partitions [$inst getName] $inst
        set partition_area [expr {$partition_area + $area}]
        continue
    }
    set placed [expr {$placed + $area}]
    if {[$master isBlock]} {
        lappend macros [$inst getName] $inst
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend flops $inst
    }
}
set partitions [lsort -dictionary -stride 2 -index 0 $partitions]
set macros [lsort -dictionary -stride 2 -index 0 $macros]
set top [expr {[llength $partitions] > 0}]

# Routing layers against the specification's limit
set limits [read [open signoff/$design.limits.toml]]
regexp -line {^top_layer\s*=\s*"(M[0-9]+)"} $limits -> top_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set used [concat [split $::env(SIGNAL_LAYERS) -] [split $::env(CLOCK_LAYERS) -] $::env(PIN_LAYERS)]
if {[info exists ::env(VERTICAL_PIN_LAYERS)]} {
    lappend used {*}$::env(VERTICAL_PIN_LAYERS)
}
foreach layer $used {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        fail "layer $layer in the settings is above $top_layer"
    }
}
pass "settings use layers up to $top_layer"

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width - $::env(DIE_WIDTH)) > 1e-6 || abs($height - $::env(DIE_HEIGHT)) > 1e-6} {
    fail "die $width x $height um differs from the outline setting $::env(DIE_WIDTH) x $::env(DIE_HEIGHT) um"
}
if {!$top} {
    if {![on_grid $width $::env(WIDTH_STEP)] || ![on_grid $height $::env(HEIGHT_STEP)]} {
        fail "die $width x $height um is not in steps of $::env(WIDTH_STEP) x $::env(HEIGHT_STEP) um"
    }
} else {
    set ratio [expr {$width / $height}]
    if {$ratio < 1.4 || $ratio > 1.6} {
        fail [format "aspect ratio %.2f is outside 1.4 to 1.6" $ratio]
    }
}
pass "die $width x $height um"

# Utilization: cells, taps and macros over the core, outside the partitions
# A partition is held to its target within a point. The top's spine also has room for the
# hold buffers that come with the clock tree, so before repair it stays under its target.
set room [expr {[um [$core dx]] * [um [$core dy]] - $partition_area}]
set utilization [expr {100.0 * $placed / $room}]
if {!$top && abs($utilization - $::env(CORE_UTILIZATION)) > 1.0} {
    fail [format "utilization %.1f%% is not within 1 point of %s%%" $utilization $::env(CORE_UTILIZATION)]
} elseif {$top && $utilization > $::env(CORE_UTILIZATION)} {
    fail [format "utilization %.1f%% is over %s%%" $utilization $::env(CORE_UTILIZATION)]
} else {
    pass [format "utilization %.1f%%" $utilization]
}

if {!$top} {
    # Template macros: nominal pair at the west end turned MY, failure pair at the east end in
    # R0, pins facing the middle, on the south edge, with the gap between the two of a pair
    if {[llength $macros] != 8} {
        fail "expected four template macros, found [expr {[llength $macros] / 2}]"
    } else {
        set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
        foreach {name inst} $macros side {west west east east} orient {MY MY R0 R0} {
            if {[$inst getOrient] ne $orient} {
                fail "macro $name is [$inst getOrient], not $orient"
            }
            if {($side eq "west") != ([center_x $inst] < $middle)} {
                fail "macro $name is not at the $side end"
            }
            if {[[$inst getBBox] yMin] - [$core yMin] > 0.1 * $dbu} {
                fail "macro $name does not stand on the south edge"
            }
            if {[pin_side $inst] eq $side} {
                fail "macro $name has its pins away from the middle"
            }
        }
        foreach {first second} {1 3 5 7} {
            set left [[lindex $macros $first] getBBox]
            set right [[lindex $macros $second] getBBox]
            set gap [um [expr {[$right xMin] - [$left xMax]}]]
            if {abs($gap - $::env(MACRO_GAP)) > 0.1} {
                fail [format "gap of %.3f um between [lindex $macros [expr {$first - 1}]] and [lindex $macros [expr {$second - 1}]]" $gap]
            }
        }
        pass "template macros checked"
    }
} else {
    # Partitions: R0 south-west, MX north-west, MY south-east, R180 north-east
    set spots {{west south} {west north} {east south} {east north}}
    foreach {name inst} $partitions spot $spots orient $::env(BLOCK_ORIENTS) {
        set box [$inst getBBox]
        set side [expr {[center_x $inst] < ([$die xMin] + [$die xMax]) / 2.0 ? "west" : "east"}]
        set level [expr {([$box yMin] + [$box yMax]) / 2.0 < ([$die yMin] + [$die yMax]) / 2.0 ? "south" : "north"}]
        if {[list $side $level] ne $spot || [$inst getOrient] ne $orient} {
            fail "partition $name is $side $level [$inst getOrient], not $spot $orient"
        }
    }
    set west [lindex $partitions 1]
    set north [lindex $partitions 3]
    set channel [um [expr {[[$north getBBox] yMin] - [[$west getBBox] yMax]}]]
    if {$channel > $::env(CHANNEL_LIMIT)} {
        fail "channel between the partitions is $channel um, over $::env(CHANNEL_LIMIT) um"
    }
    pass "partitions in their quadrants, channel $channel um"

    # Every pin of every partition on a track of its layer
    set off_track 0
    foreach {name inst} $partitions {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
            set box [$iterm getBBox]
            set grid [$block findTrackGrid $layer]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$grid eq "NULL" || $y ni [$grid getGridY]} {
                incr off_track
            }
        }
    }
    if {$off_track} {
        fail "$off_track partition pins are off the top's tracks"
    } else {
        pass "every partition pin on track"
    }

    # Frame banks: two columns back to back in the spine, pins facing out, four at each end
    if {[llength $macros] != 16} {
        fail "expected eight frame banks, found [expr {[llength $macros] / 2}]"
    } else {
        set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
        set south 0
        foreach {name inst} $macros {
            set side [expr {[center_x $inst] < $middle ? "west" : "east"}]
            if {[pin_side $inst] ne $side} {
                fail "bank $name has its pins facing the middle"
            }
            if {[[$inst getBBox] yMax] < ([$die yMin] + [$die yMax]) / 2} {
                incr south
            }
        }
        if {$south != 4} {
            fail "$south banks in the south group, not four"
        }
        pass "frame banks checked"
    }
}

# Keep-outs: no cell within the halo of a macro
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach {name macro} $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells lie in a macro keep-out"
} else {
    pass "macro keep-outs are clear"
}

# Ports: each on its edge (a partition's in the strip above the macros), on its layers and on track
proc port_edge {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach side {west east south north} coordinate {xMin xMax yMin yMax} {
        if {[$box $coordinate] == [$::die $coordinate]} {
            return $side
        }
    }
    return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    if {!$top} {
        set wanted $::env(PIN_EDGE)
    } else {
        set wanted [expr {$name eq $::env(CLOCK_PORT) ? "south" : "none"}]
        foreach side {west east south north} {
            foreach pattern $::env(PINS_[string toupper $side]) {
                if {[string match $pattern $name]} {
                    set wanted $side
                }
            }
        }
    }
    set allowed [concat $::env(PIN_LAYERS) [expr {[info exists ::env(VERTICAL_PIN_LAYERS)] ? $::env(VERTICAL_PIN_LAYERS) : ""}]]
    if {$name eq $::env(CLOCK_PORT)} {
        set allowed $::env(CLOCK_PIN_LAYER)
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [$shape getTechLayer]
            set grid [$block findTrackGrid $layer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set along [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set on_track [expr {$grid ne "NULL" && $along in [$grid getGridY]}]
            } else {
                set along [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set on_track [expr {$grid ne "NULL" && $along in [$grid getGridX]}]
            }
            set in_strip 1
            if {!$top && $along < [$die yMax] - $::env(PIN_STRIP) * $dbu} {
                set in_strip 0
            }
            if {[port_edge $bterm] ne $wanted || !$in_strip || [$layer getName] ni $allowed || !$on_track} {
                lappend misplaced "$name ([$layer getName], [port_edge $bterm] at [um $along])"
            }
        }
    }
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] ports are off their edge, layer or track, such as [lrange $misplaced 0 4]"
} else {
    pass "every port on its edge, on its layer and on track"
}

# Scan chains: every flop a scan flop on exactly one chain, one clock a chain, chains balanced
proc follow {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A partition scan input on a net, or NULL
proc block_input {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
            return $iterm
        }
    }
    return NULL
}
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach pin {CLK A} {
                    if {[[$iterm getInst] findITerm $pin] ne "NULL"} {
                        set next [[[$iterm getInst] findITerm $pin] getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# What drives a pin, looking back through buffers and inverters: an instance, a port or NULL
proc source_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# A synchronizer's first stage takes its data from another domain or an asynchronous port
proc first_stage {inst} {
    set source [source_of [$inst findITerm D]]
    if {$source eq "NULL"} {
        return 0
    }
    if {[$source getTypeName] eq "dbBTerm"} {
        return [expr {[info exists ::env(ASYNC_PORTS)] && [$source getName] in $::env(ASYNC_PORTS)}]
    }
    if {[$source findITerm CLK] eq "NULL"} {
        return 0
    }
    expr {[clock_port $source] ne [clock_port $inst]}
}

set on_chain [dict create]
set passes [dict create]
set lengths {}
set synchronizers 0
foreach {clock indices} $::env(SCAN_CHAINS) {
    set domain {}
    foreach index $indices {
        set in [$block findBTerm scan_in\[$index\]]
        set out [$block findBTerm scan_out\[$index\]]
        if {$in eq "NULL" || $out eq "NULL"} {
            fail "chain $index has no scan_in or scan_out port"
            continue
        }
        set length 0
        set inst [follow [$in getNet]]
        set last NULL
        while {$inst ne "NULL" && ![dict exists $on_chain $inst]} {
            dict set on_chain $inst $index
            incr length
            if {[clock_port $inst] ne $clock} {
                fail "chain $index leaves $clock at [$inst getName]"
            }
            set last $inst
            set inst [follow [[$inst findITerm QN] getNet]]

            # Its scan output must go to its own second stage, never to a port or another flop
            if {[first_stage $last]} {
                incr synchronizers
                if {$inst eq "NULL" || [source_of [$inst findITerm D]] ne $last} {
                    fail "chain $index goes on from synchronizer stage [$last getName] to another flop or a port"
                }
            }
        }
        # A chain through a partition counts the partition chain at its planned length
        set end [expr {$last eq "NULL" ? [$in getNet] : [[$last findITerm QN] getNet]}]
        set pin [block_input $end]
        if {$pin ne "NULL"} {
            set master [[[$pin getInst] getMaster] getName]
            if {![info exists ::env(BLOCK_SCAN_LENGTHS)] || ![dict exists $::env(BLOCK_SCAN_LENGTHS) $master]} {
                fail "chain $index runs through $master, whose chain length is not planned"
            } else {
                incr length [dict get $::env(BLOCK_SCAN_LENGTHS) $master]
            }
            set through [[$pin getInst] findITerm [string map {scan_in scan_out} [[$pin getMTerm] getName]]]
            dict set passes $index [list [$pin getInst] [[$pin getMTerm] getName]]
            if {[$through getNet] ne [$out getNet]} {
                fail "chain $index does not leave [[$pin getInst] getName] at scan_out\[$index\]"
            }
        } elseif {$last eq "NULL" || $end ne [$out getNet]} {
            fail "chain $index does not end at scan_out\[$index\]"
        }
        if {[info exists ::env(SCAN_LENGTHS)] && $length > [dict get $::env(SCAN_LENGTHS) $clock]} {
            fail "chain $index has $length flops, over the planned [dict get $::env(SCAN_LENGTHS) $clock]"
        }
        lappend lengths $length
        lappend domain $length
    }
    if {[tcl::mathfunc::max {*}$domain] - [tcl::mathfunc::min {*}$domain] > 1} {
        fail "chain lengths $domain on $clock are not balanced"
    }
}
set plain [llength [lsearch -all -regexp [lmap inst $flops {[$inst getMaster] getName}] {^DFF}]]
if {$plain} {
    fail "$plain flops have no scan twin"
}
if {[dict size $on_chain] != [llength $flops]} {
    fail "[expr {[llength $flops] - [dict size $on_chain]}] of [llength $flops] flops are on no chain"
}
pass "scan chains of $lengths flops, $synchronizers synchronizer first stages followed by their second"

# Chains through the partitions: top chain 4i+j runs through chain j of u_match i
if {$top} {
    foreach {name inst} $partitions number {0 1 2 3} {
        foreach chain {0 1 2 3} {
            set index [expr {4 * $number + $chain}]
            if {![dict exists $passes $index] || [dict get $passes $index] ne [list $inst scan_in\[$chain\]]} {
                fail "chain $index does not run through $name scan_in\[$chain\]"
            }
        }
    }
    pass "chains 0 to 15 pass through the partitions"
}

if {[llength $failures]} {
    error "$design floorplan check: [llength $failures] failures"
}
puts "$design floorplan check passed"
