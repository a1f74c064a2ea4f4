# Clock tree, then timing repair with the tree's own latencies at every corner

source flow/common.tcl
load_scenes

set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [concat $::env(DONT_USE) $::env(DONT_USE_BEFORE_REPAIR)]

# Macro clock pins
# The tree builder would give the template macros and frame banks a tree of their own, early
# against the registers. Their pins are taken off the tree while it is built, so that their
# clock gates are balanced as registers, and are put back afterwards. Each gate is first put
# at its macro's pin, for the legalizer to move to the nearest free site, so that the tree
# reaches it there.
set held {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::env(BLOCKS)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$net eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                [$other getInst] setLocation $x $y
            }
        }
        lappend held $iterm $net
        $iterm disconnect
    }
}
puts "Clock: [expr {[llength $held] / 2}] macro clock pins held off the tree"
detailed_placement

# The tree is built to a tighter clock slew than the constraints' 60 ps, because routing adds
# to it: a gated tree at the top built to 60 ps read 60.6 ps once extracted.
foreach scene $::scenes {
    set_scene $scene
    set_max_transition $::env(CLOCK_SLEW_AIM) -clock_path [all_clocks]
}
set_scene SS

# Non-default rule of the tree
# The tree builder gives clock nets a rule of double spacing, and at the top it takes every level,
# since the partitions' timing models with their clock tree paths cover most of the core. Around
# the result FIFO's clock gates beside the M6 and M7 straps the trunk nets then needed more tracks
# than those layers had there, and the router stepped one through M5. CLOCK_NDR names the levels
# that keep the rule.
set_cts_config -apply_ndr $::env(CLOCK_NDR)

estimate_parasitics -placement
build_clock_tree $::env(CLOCK_SKEW)

foreach {iterm net} $held {
    $iterm connect $net
}

# Macro clock gates
# An ICGx1 cannot drive a macro's clock pin (25 fF) within the slew limit, so each gets a
# buffer at the pin. The gate and its buffer take about as long as a level of the tree, so
# the gate hangs one level up, on the net that feeds its leaf buffer, and the macro stays
# near the registers.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {iterm net} $held {
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell $::env(GATE_BUFFER) -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name macro_clock_buffer -net_name macro_clock
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
            continue
        }
        set clock_pin [[$other getInst] findITerm CLK]
        foreach driver [[$clock_pin getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set leaf [$clock_pin getNet]
                set upper [[[$driver getInst] findITerm A] getNet]
                $clock_pin disconnect
                $clock_pin connect $upper

                # A leaf buffer that drove only this gate is left without loads
                if {[llength [$leaf getITerms]] == 1} {
                    odb::dbInst_destroy [$driver getInst]
                    odb::dbNet_destroy $leaf
                }
                break
            }
        }
    }
}
detailed_placement
estimate_parasitics -placement
even_clock_tree $::env(CLOCK_SKEW)

# Partition clock pins
# The tree builder balances a partition's clock pin by its model's insertion delay, and left the
# partitions' registers 20 ps ahead of the top's at SS in its own estimate. Routing moved them
# 34 ps ahead in flat timing. Buffers at each clock pin deliver it later, one at a time, until
# its registers come at least BLOCK_CLOCK_OFFSET after the top's mean at SS on these estimates.
set ::clock_tree_built 1
if {[llength $::env(BLOCKS)]} {
    set block_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(BLOCKS)} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && [$iterm isInputSignal] && [sta::is_clock $pin]} {
                lappend block_pins $pin [[$inst getMaster] getName] $iterm
            }
        }
    }
    set means {}
    foreach {pin master iterm} $block_pins {
        foreach clock [all_clocks] {
            set name [get_name $clock]
            if {[rise_arrival $name $pin SS] ne ""} {
                break
            }
        }
        set inside [block_insertion $master SS]
        if {![dict exists $means $name]} {
            dict set means $name [mean_clock_arrival $name SS]
        }
        set mean [dict get $means $name]
        for {set added 0} {$added <= 4} {incr added} {
            set offset [expr {[rise_arrival $name $pin SS] + $inside - $mean}]
            puts [format "Clock: %s with %d buffers, registers %+.1f ps from the top's mean at SS" \
                [get_full_name $pin] $added $offset]
            if {$offset >= $::env(BLOCK_CLOCK_OFFSET) || $added == 4} {
                break
            }
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell $::env(BLOCK_CLOCK_BUFFER) -load_pins $pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name block_clock_buffer -net_name block_clock
            detailed_placement
            estimate_parasitics -placement
        }
        if {$offset < $::env(BLOCK_CLOCK_OFFSET)} {
            error "[get_full_name $pin] stays [format %.1f $offset] ps from the top's mean after 4 buffers"
        }
    }
}

# Routing layers of the tree
# Leaf nets stay on the lower layers, and every net above them takes the trunk layers.
lassign [clock_nets] trunk leaves
route_nets_on $::env(CLOCK_LAYERS) [get_nets $trunk]
route_nets_on $::env(CLOCK_LEAF_LAYERS) [get_nets $leaves]
puts "Clock: [llength $trunk] trunk nets on $::env(CLOCK_LAYERS), [llength $leaves] leaf nets on $::env(CLOCK_LEAF_LAYERS)"

# Constraints again, now that the port budgets can follow the tree
read_scenes
estimate_parasitics -placement
# Slow flops
# fab_clk's hold uncertainty of 75 ps asks about 50 ps of delay at FF on every register path of
# its domain, the scan links included. A slow flop gives much of that in its own clock to output,
# and most of the domain has setup to spare at 2.5 ns. SLOW_FLOPS pairs a clock port with the
# master that its flops take. RVT costs SE setup and clock to output at SS, and taken on every
# fabric flop, it left the scan enable paths into the fabric port 47 ps short after the tree.
# So every flop of the domain takes the slow master, and those whose D, SI or SE, or whose
# output, then have less setup slack at SS than SLOW_FLOP_SLACK go back, for up to three rounds.
proc worst_setup {inst pins} {
    set worst Inf
    foreach pin $pins {
        set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

if {[info exists ::env(SLOW_FLOPS)]} {
    source flow/scan_units.tcl
    find_scan_domains $::env(ASYNC_PORTS)
    lassign $::env(SLOW_FLOP_SLACK) input_floor output_floor
    foreach {root name} $::env(SLOW_FLOPS) {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "no master $name for the flops on $root"
        }
        set slow {}
        foreach inst [dict get $domains $root] {
            # Fixed flops, the spares, keep the master that they were placed with
            if {[$inst isFixed]} {
                continue
            }
            dict set slow $inst [$inst getMaster]
            if {![$inst swapMaster $master]} {
                error "[$inst getName] cannot take $name"
            }
        }
        for {set round 1} {$round <= 3} {incr round} {
            set back {}
            dict for {inst fast} $slow {
                if {[worst_setup $inst {D SI SE}] < $input_floor || [worst_setup $inst QN] < $output_floor} {
                    lappend back $inst
                }
            }
            foreach inst $back {
                $inst swapMaster [dict get $slow $inst]
                dict unset slow $inst
            }
            puts "Clock: round $round, [llength $back] flops on $root back to their own master"
            if {![llength $back]} {
                break
            }
        }
        puts "Clock: [dict size $slow] of [llength [dict get $domains $root]] flops on $root are $name"
    }
    detailed_placement
    estimate_parasitics -placement
}

if {[info exists ::env(SCAN_ORDER_OCV)]} {
    source flow/scan_order.tcl
    detailed_placement
    estimate_parasitics -placement
}
report_clock_skew > $stage_dir/clock.rpt
report_clock_latency >> $stage_dir/clock.rpt
report_check_types -max_slew -violators >> $stage_dir/clock.rpt
report_clock_arrivals

# Setup at the slow corner with the aging derate, hold at every corner
# SETUP_REPAIR_AFTER_TREE at 0 leaves setup to the global routes, where the estimates of long
# nets are closer to the wires.
repair_design
unset_dont_use $::env(DONT_USE_BEFORE_REPAIR)
set_dont_use $::env(DONT_USE)
if {![info exists ::env(SETUP_REPAIR_AFTER_TREE)] || $::env(SETUP_REPAIR_AFTER_TREE)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
repair_hold
detailed_placement
check_placement -verbose

report_stage
report_clock_skew
report_clock_arrivals
check_slvt
check_timed
check_macros
check_supplies
save_stage
