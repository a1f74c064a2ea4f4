# Functional ECO on the routed release 1.1 top: the scoring partition's index in result bits 44:43

source flow/common.tcl
set ::clock_tree_built 1
load_scenes

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}
set_extraction_rules_file $::env(RCX_RULES)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Registers by their RTL name
# Synthesis appends the register's kind to its name (result_data[44]$_DFFE_PP_).
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        set name [string map {\\ {}} [$inst getName]]
        dict set registers [lindex [split $name \$] 0] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "no register $name in the start layout"
    }
    dict get $::registers $name
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

# Grant of each partition queue
# The merge's round-robin pointer loads the grant rotated by one (pointer[p + 1] takes the grant
# of queue p), so the grant is the term that the pointer register's next state ORs in:
# AO32 (reset, not load, own state; reset, grant).
proc grant_net {partition} {
    set reg [register u_band.u_merge.pointer\[[expr {$partition + 1}]\]]
    set gate [[driver [pin_net $reg D]] getInst]
    if {![string match AO32x* [[$gate getMaster] getName]]} {
        error "the next state of [$reg getName] comes from [[$gate getMaster] getName], not from the AO32 that holds the grant"
    }
    pin_net $gate B2
}

# Every start cell's place, to prove that nothing moves
set start_places [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
}
proc check_start_places {step} {
    set moved {}
    dict for {name place} $::start_places {
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [list [$inst getLocation] [$inst getOrient]] ne $place} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        error "[llength $moved] start cells moved or went away in $step, such as [lrange $moved 0 9]"
    }
}

# Free sites
# The start layout is filled, so a new cell takes the nearest run of filler cells in the rows
# within ECO_REACH um of its anchor that is as wide as the largest size the cell may take. The
# fillers under it are removed, and the rest of the run is filled again at the end.
set reach [expr {round($::env(ECO_REACH) * $units)}]
proc place_new_cell {inst anchor room} {
    lassign $anchor x y
    set width [$room getWidth]
    set rows [dict create]
    foreach filler [$::block getInsts] {
        if {[[$filler getMaster] getType] eq "CORE_SPACER"} {
            lassign [$filler getLocation] fx fy
            if {abs($fx - $x) <= $::reach && abs($fy - $y) <= $::reach} {
                dict lappend rows $fy [list $fx [[$filler getMaster] getWidth] $filler]
            }
        }
    }
    set best {}
    dict for {fy fillers} $rows {
        set run {}
        set run_end -1
        foreach entry [lsort -integer -index 0 $fillers] {
            lassign $entry fx fw filler
            if {$fx != $run_end} {
                set run {}
            }
            lappend run [list $fx $filler]
            set run_end [expr {$fx + $fw}]
            while {$run_end - [lindex $run 0 0] >= $width} {
                set distance [expr {abs([lindex $run 0 0] - $x) + abs($fy - $y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance [lindex $run 0 0] $fy [lindex $run 0 1] $run]
                }
                set run [lrange $run 1 end]
            }
        }
    }
    if {![llength $best]} {
        error "no free site for [$inst getName] within $::env(ECO_REACH) um of [expr {double($x) / $::units}] [expr {double($y) / $::units}]"
    }
    lassign $best distance px py first run
    set orient [$first getOrient]
    foreach entry $run {
        odb::dbInst_destroy [lindex $entry 1]
    }
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    puts [format "ECO: %s placed at %.3f %.3f, %.1f um from its anchor, in place of %d fillers" \
        [$inst getName] [expr {double($px) / $::units}] [expr {double($py) / $::units}] [expr {double($distance) / $::units}] [llength $run]]
}

# Slack through a net, at its worst path
proc worst_through {net kind scene} {
    set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $kind -scenes $scene -group_path_count 1]
    if {![llength $paths]} {
        error "no timed path through [$net getName]"
    }
    get_property [lindex $paths 0] slack
}
proc report_changed {label} {
    foreach net [lsort -unique $::changed_nets] {
        puts [format "ECO: %s %-28s setup %7.1f ps at SS, hold %7.1f ps at FF" $label [$net getName] \
            [worst_through $net max SS] [worst_through $net min FF]]
    }
}

# Sizes of a gate family in the ECO's flavour, smallest drive first
proc family_sizes {family} {
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp "^${family}x(\\d+)_ASAP7_75t_$::env(ECO_FLAVOUR)\$" [$master getName] -> drive]} {
                lappend sizes [list $drive $master]
            }
        }
    }
    if {![llength $sizes]} {
        error "no cell of family $family in flavour $::env(ECO_FLAVOUR)"
    }
    lmap size [lsort -integer -index 0 $sizes] {lindex $size 1}
}

# A new gate of the smallest size, placed with room for its largest
proc new_gate {name family pins output anchor} {
    set sizes [family_sizes $family]
    set gate [odb::dbInst_create $::block [lindex $sizes 0] $name]
    foreach {pin net} $pins {
        [$gate findITerm $pin] connect $net
    }
    [$gate findITerm Y] connect $output
    place_new_cell $gate $anchor [lindex $sizes end]
    lappend ::new_cells $gate
    lappend ::changed_nets $output
    return $gate
}
proc center {args} {
    set x 0
    set y 0
    foreach inst $args {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]
}

# New next state of result bits 44:43
# Where a queue's result is loaded, bit 44 takes the index's high bit and bit 43 its low bit, and
# the issue queue's LATE and OUT_OF_RANGE results load zero. A grant implies a load, so each
# bit's next state is its start gate, the AND of not load and its own state, ORed with the grant
# term. The RTL's loop lets the highest grant win, which matters only for a pointer that is not
# one-hot; the proof compares next states over every state, so the low bit is
# grant(3) | grant(1) & ~grant(2).
# The registers stand beside the result FIFO, 50 um from the merge's pointer, so the grant
# terms are formed beside the pointer and only their gate drives the long wire: with an OR3
# beside each register on the grant nets, they missed setup by up to 17 ps.
set grants [dict create]
foreach partition {1 2 3} {
    dict set grants $partition [grant_net $partition]
}
set changed_nets [dict values $grants]
foreach bit {43 44} {
    lappend changed_nets [pin_net [register u_band.u_merge.result_data\[$bit\]] D]
}
extract_for_timing $::env(RCX_RULES)
report_changed start
set new_cells {}
global_route -start_incremental

set grant_drivers [lmap partition {1 2 3} {[driver [dict get $grants $partition]] getInst}]
set anchor [center {*}$grant_drivers]
set not_grant_2 [odb::dbNet_create $block index_not_grant_2]
new_gate index_not_grant_2_inv INV [list A [dict get $grants 2]] $not_grant_2 $anchor
set low_grant [odb::dbNet_create $block index_grant_43]
new_gate index_grant_43_ao AO21 [list A1 [dict get $grants 1] A2 $not_grant_2 B [dict get $grants 3]] $low_grant $anchor
set high_grant [odb::dbNet_create $block index_grant_44]
new_gate index_grant_44_or OR2 [list A [dict get $grants 2] B [dict get $grants 3]] $high_grant $anchor

foreach {bit grant} [list 43 $low_grant 44 $high_grant] {
    set reg [register u_band.u_merge.result_data\[$bit\]]
    set hold_net [pin_net $reg D]
    set hold_gate [[driver $hold_net] getInst]
    if {![string match AND2x* [[$hold_gate getMaster] getName]]} {
        error "[$reg getName] loads from [[$hold_gate getMaster] getName], not from the AND2 of its hold term"
    }
    [$reg findITerm D] disconnect
    set next_net [odb::dbNet_create $block index_next_$bit]
    new_gate index_next_${bit}_or OR2 [list A $hold_net B $grant] $next_net [center $reg]
    [$reg findITerm D] connect $next_net
    lappend changed_nets $hold_net
}
global_connect
check_start_places "the edits"

# Routing of the changed nets
proc route_changed {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::stage_dir/drc.rpt -verbose 1
    check_start_places "routing"
}
route_changed [lsort -unique $changed_nets]
extract_for_timing $::env(RCX_RULES)

# Pins over their slew or capacitance limit, at SS
proc limit_violators {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    lmap {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {set pin}
}
proc over_limit {net} {
    foreach pin [limit_violators] {
        if {[get_full_name [get_nets -of_objects [get_pins $pin]]] eq [$net getName]} {
            return 1
        }
    }
    return 0
}

# Setup, hold and limits on the changed nets
# Each new gate takes the next size of its family while a path through it misses setup by
# ECO_SETUP_MARGIN at SS or its output net breaks a slew or capacitance limit, and the wires of
# its nets are routed again. The AO21 of the low grant drives 60 um of wire to its register,
# and at its smallest size that net's slew was 135 ps at sign-off, over the 100 ps limit.
report_changed routed
for {set round 1} {$round <= 3} {incr round} {
    set resized {}
    foreach gate $new_cells {
        set out [pin_net $gate Y]
        if {[worst_through $out max SS] >= $::env(ECO_SETUP_MARGIN) && ![over_limit $out]} {
            continue
        }
        regexp {^(.*)x\d+_} [[$gate getMaster] getName] -> family
        set sizes [family_sizes $family]
        set size [lsearch -exact $sizes [$gate getMaster]]
        if {$size == [llength $sizes] - 1} {
            error "[$gate getName] misses setup or a limit at its largest size"
        }
        lappend resized $gate [lindex $sizes [expr {$size + 1}]]
    }
    if {![llength $resized]} {
        break
    }
    global_route -start_incremental
    foreach {gate size} $resized {
        $gate swapMaster $size
    }
    set nets {}
    foreach {gate size} $resized {
        puts "ECO: [$gate getName] to [[$gate getMaster] getName] in round $round"
        foreach iterm [$gate getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
    }
    route_changed [lsort -unique $nets]
    extract_for_timing $::env(RCX_RULES)
}
foreach net [lsort -unique $changed_nets] {
    if {[over_limit $net]} {
        error "[$net getName] still breaks a slew or capacitance limit"
    }
    if {[worst_through $net max SS] < $::env(ECO_SETUP_MARGIN)} {
        error "a path through [$net getName] still misses setup by the $::env(ECO_SETUP_MARGIN) ps margin"
    }
    if {[worst_through $net min FF] < $::env(ECO_HOLD_MARGIN)} {
        error "a path through [$net getName] misses hold by the $::env(ECO_HOLD_MARGIN) ps margin at FF"
    }
}
report_changed final

# Every signal net with two or more pins has wires
set open {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [concat [$net getITerms] [$net getBTerms]]] > 1 && [$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
if {[llength $open]} {
    error "[llength $open] nets are left unrouted, such as [lrange $open 0 9]"
}

# Fill, checks and the layout's files
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_start_places "fill"
set violations [routing_violations $stage_dir/drc.rpt]
puts "Routing: $violations violations"
if {$violations > 0} {
    error "$violations routing violations are left, listed in $stage_dir/drc.rpt"
}
check_macros
check_supplies
puts "ECO: [llength $new_cells] cells added: [lmap gate $new_cells {list [$gate getName] [[$gate getMaster] getName]}]"

save_stage
write_verilog $stage_dir/$design.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_stage
report_clock_skew
report_clock_latency
report_clock_arrivals
report_check_types -max_slew -violators -scenes FF
check_slvt
check_timed
