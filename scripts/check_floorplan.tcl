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

# Routing layers against the specification's limit
set limits [read [open signoff/$design.limits.toml]]
regexp -line {^top_layer\s*=\s*"(M[0-9]+)"} $limits -> top_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set used [concat [split $::env(SIGNAL_LAYERS) -] [split $::env(CLOCK_LAYERS) -] $::env(PIN_LAYERS)]
foreach layer $used {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        fail "layer $layer in the settings is above $top_layer"
    }
}
pass "settings use layers up to $top_layer"

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
if {![on_grid $width $::env(WIDTH_STEP)] || ![on_grid $height $::env(HEIGHT_STEP)]} {
    fail "die $width x $height um is not in steps of $::env(WIDTH_STEP) x $::env(HEIGHT_STEP) um"
}
if {abs($height - $::env(DIE_HEIGHT)) > 1e-6} {
    fail "die height $height um differs from the setting $::env(DIE_HEIGHT) um"
}
pass "die $width x $height um"

# Utilization: cells, taps and macros over the core
set placed 0.0
set macros {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set placed [expr {$placed + [um [$box dx]] * [um [$box dy]]}]
    if {[$master isBlock]} {
        lappend macros [$inst getName] $inst
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend flops $inst
    }
}
set utilization [expr {100.0 * $placed / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - $::env(CORE_UTILIZATION)) > 1.0} {
    fail [format "utilization %.1f%% is not within 1 point of %s%%" $utilization $::env(CORE_UTILIZATION)]
} else {
    pass [format "utilization %.1f%%" $utilization]
}

# Template macros: nominal pair at the west end turned MY, failure pair at the east end in R0,
# so that every pin column faces the middle, with the pair's gap between the two of a pair
set macros [lsort -dictionary -stride 2 -index 0 $macros]
if {[llength $macros] != 8} {
    fail "expected four template macros, found [expr {[llength $macros] / 2}]"
} else {
    foreach {name inst} $macros side {west west east east} orient {MY MY R0 R0} {
        set box [$inst getBBox]
        set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
        if {[$inst getOrient] ne $orient} {
            fail "macro $name is [$inst getOrient], not $orient"
        }
        if {($side eq "west") != ($center < $middle)} {
            fail "macro $name is not at the $side end"
        }
        if {[$box yMin] - [$core yMin] > 0.1 * $dbu} {
            fail "macro $name does not stand on the south edge"
        }
        set pins_x {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                lappend pins_x [lindex [$iterm getAvgXY] 1]
                break
            }
        }
        if {[llength $pins_x] && (($side eq "west") != ([lindex $pins_x 0] > $center))} {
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

# Pins: signal pins on the pin edge within the strip, on the pin layers and on track
set strip_bottom [expr {[$die yMax] - $::env(PIN_STRIP) * $dbu}]
set edge_x [dict get {east xMax west xMin} $::env(PIN_EDGE)]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set grid [$block findTrackGrid [$shape getTechLayer]]
            set on_track [expr {$grid ne "NULL" && $y in [$grid getGridY]}]
            set at_edge [expr {[$shape $edge_x] == [$die $edge_x]}]
            set allowed $::env(PIN_LAYERS)
            if {[$bterm getName] eq $::env(CLOCK_PORT)} {
                set allowed $::env(CLOCK_PIN_LAYER)
            }
            if {!$at_edge || $y < $strip_bottom || $layer ni $allowed || !$on_track} {
                lappend misplaced "[$bterm getName] ($layer, [um $y])"
            }
        }
    }
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] pins are off the $::env(PIN_EDGE) strip, layer or track, such as [lrange $misplaced 0 4]"
} else {
    pass "every pin on the $::env(PIN_EDGE) strip, on its layer and on track"
}

# Scan chains: every flop a scan flop on exactly one chain, one clock a chain, chains balanced
proc follow {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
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
set on_chain [dict create]
set lengths {}
foreach {clock indices} $::env(SCAN_CHAINS) {
    foreach index $indices {
        set in [$block findBTerm scan_in\[$index\]]
        set out [$block findBTerm scan_out\[$index\]]
        if {$in eq "NULL" || $out eq "NULL"} {
            fail "chain $index has no scan_in or scan_out port"
            continue
        }
        set net [$in getNet]
        set length 0
        set inst [follow $net]
        set last NULL
        while {$inst ne "NULL" && ![dict exists $on_chain $inst]} {
            dict set on_chain $inst $index
            incr length
            if {[clock_port $inst] ne $clock} {
                fail "chain $index leaves $clock at [$inst getName]"
            }
            set last $inst
            set inst [follow [[$inst findITerm QN] getNet]]
        }
        if {$last eq "NULL" || [[$last findITerm QN] getNet] ne [$out getNet]} {
            fail "chain $index does not end at scan_out\[$index\]"
        }
        lappend lengths $length
    }
}
set plain [llength [lsearch -all -regexp [lmap inst $flops {[$inst getMaster] getName}] {^DFF}]]
if {$plain} {
    fail "$plain flops have no scan twin"
}
if {[dict size $on_chain] != [llength $flops]} {
    fail "[expr {[llength $flops] - [dict size $on_chain]}] of [llength $flops] flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths $lengths are not balanced"
}
pass "scan chains of $lengths flops"

if {[llength $failures]} {
    error "$design floorplan check: [llength $failures] failures"
}
puts "$design floorplan check passed"
