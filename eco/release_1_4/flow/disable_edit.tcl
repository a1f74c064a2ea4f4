# Partition disable register on the routed release 1.3 top
# The new cells go into free sites beside the cells whose nets they tap, and no existing cell
# is legalized or moved. Only nets whose pins changed lose their wires.

source flow/common.tcl
set ::clock_tree_built 1
load_scenes
source $::env(ECO_POINTS)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers share} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Start state of every cell, for the check at the end
set places [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    $iterm getNet
}

# A record bit's inverted output, or the copy of it behind the bit's buffers whose driver is
# nearest a place, so that the new loads stay off long branches of the register's own net
proc record_bit {bit {near {}}} {
    set nets [list [pin_net [find_inst "u_decoder.record\[$bit\]\$_DFFE_PP_"] QN]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [pin_net $inst Y]
            }
        }
    }
    if {![llength $near]} {
        return [lindex $nets 0]
    }
    set best {}
    foreach net $nets {
        set box [[[$net getFirstOutput] getInst] getBBox]
        set distance [expr {abs([$box xMin] - [lindex $near 0]) + abs([$box yMin] - [lindex $near 1])}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    lindex $best 1
}

# Clock leaf
# The new flops take the leaf of a record register flop, which must be ungated: every cell from
# the leaf to the clock port must be a plain buffer or inverter, never a clock gate.
proc find_register {name} {
    foreach inst [$::block getInsts] {
        if {[string map {\\ {}} [regsub {\$.*} [$inst getName] {}]] eq $name} {
            return $inst
        }
    }
    error "no register $name"
}
set record_flop [find_register $::env(ECO_LEAF_FLOP)]
set leaf [pin_net $record_flop CLK]

proc check_ungated {net} {
    set path {}
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [concat [list [[lindex [$net getBTerms] 0] getName]] $path]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            error "clock net [$net getName] is driven by [[$driver getInst] getName] ([$master getName]), so the new flops would take a gated clock"
        }
        set path [concat [list [[$driver getInst] getName]] $path]
        set net [pin_net [$driver getInst] A]
    }
}

set clock_path [check_ungated $leaf]
puts "ECO: leaf [$leaf getName] is ungated, [expr {[llength $clock_path] - 1}] buffers from [lindex $clock_path 0]"

# Free sites
remove_fillers
source flow/free_sites.tcl

proc pin_center {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# New cells and nets
set added {}
set touched {}
proc new_cell {master name pins {near {}}} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $::block $lib_master $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        $iterm connect $net
        lappend ::touched $net
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            $iterm connect [find_net [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
        } elseif {[$iterm getNet] eq "NULL"} {
            error "$name/[[$iterm getMTerm] getName] is left open"
        }
    }
    if {[llength $near]} {
        place_near $inst {*}$near
    }
    lappend ::added $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::touched $net
    return $net
}

set logic $::env(ECO_LOGIC_FLAVOUR)
set flop_master $::env(ECO_FLOP)
set record_box [$record_flop getBBox]
set decoder_place [list [expr {([$record_box xMin] + [$record_box xMax]) / 2}] [$record_box yMin]]

# Write enable
# CONFIG to address 0x07 with data[3:0] not all ones. The configuration write net already
# carries the opcode, the drain and address bits 7:6, and the record register gives the rest
# through its inverted outputs. Address bits 53 and 55 to 57 of the record lie beside the
# configuration write net, about 70 um from the register, so that part of the decode is formed
# there and a strong gate drives it over. Bits 52 and 54 and the data bits lie by the register.
set config_low [find_net $eco_point(config_low_net)]
set reset [find_net $eco_point(reset_net)]
set reset_n [find_net $eco_point(reset_n_net)]
lappend touched $config_low $reset $reset_n

set upper_set_n [new_net eco_disable_upper_set_n]
set upper_match [new_net eco_disable_upper_match]
set config_far [new_net eco_disable_config_far]
set lower_match [new_net eco_disable_lower_match]
set keeps_one [new_net eco_disable_keeps_one]
set write [new_net eco_disable_write]
set load_n [new_net eco_disable_load_n]
set keep_n [new_net eco_disable_keep_n]
new_cell NAND3x1_ASAP7_75t_$logic eco_disable_upper_nand \
    [list A [record_bit 57] B [record_bit 56] C [record_bit 55] Y $upper_set_n] [pin_center [record_bit 56]]
new_cell NOR2x1_ASAP7_75t_$logic eco_disable_upper_nor \
    [list A $upper_set_n B [record_bit 53] Y $upper_match] [pin_center [record_bit 53]]
new_cell AND2x4_ASAP7_75t_$logic eco_disable_config_and \
    [list A $config_low B $upper_match Y $config_far] [pin_center $config_low]
new_cell NOR2x1_ASAP7_75t_$logic eco_disable_lower_nor \
    [list A [record_bit 54 $decoder_place] B [record_bit 52 $decoder_place] Y $lower_match] $decoder_place
new_cell OR4x1_ASAP7_75t_$logic eco_disable_keeps_one_or \
    [list A [record_bit 3] B [record_bit 2] C [record_bit 1] D [record_bit 0] Y $keeps_one] [pin_center [record_bit 1]]
new_cell AND3x1_ASAP7_75t_$logic eco_disable_write_and \
    [list A $config_far B $lower_match C $keeps_one Y $write] $decoder_place
new_cell NAND2x1_ASAP7_75t_$logic eco_disable_load_nand [list A $reset B $write Y $load_n] $decoder_place
new_cell OR2x2_ASAP7_75t_$logic eco_disable_keep_or [list A $reset_n B $write Y $keep_n] $decoder_place

# Scan
# The new flops go into a core chain between two flops of the same leaf, so that the links add
# no skew: the first takes the link's old net, and the last drives the second flop's scan input.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return {}
        }
        set net [pin_net $inst A]
    }
}

set link {}
foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set source [scan_source [$inst findITerm SI]]
    if {$source eq "" || [pin_net $source CLK] ne $leaf} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [lindex $decoder_place 0]) + abs([$box yMin] - [lindex $decoder_place 1])}]
    if {![llength $link] || $distance < [lindex $link 0]} {
        set link [list $distance $source $inst]
    }
}
if {![llength $link]} {
    error "no scan link between two flops of leaf [$leaf getName]"
}
lassign $link - first last
set link_net [pin_net $last SI]

# Register
# Next state: zero in reset, the data bit on a write, else the held value. With inverted
# inputs from the flops, OAI22 gives (load & data) | (keep & held) directly.
set flops {}
set scan_enable [pin_net $record_flop SE]
for {set bit 0} {$bit < 4} {incr bit} {
    set state_n($bit) [new_net "eco_match_disable_n_$bit"]
    set next($bit) [new_net "eco_match_disable_next_$bit"]
    set scan_in($bit) [expr {$bit ? $state_n([expr {$bit - 1}]) : $link_net}]
}
for {set bit 0} {$bit < 4} {incr bit} {
    new_cell OAI22x1_ASAP7_75t_$logic "eco_disable_next_oai_$bit" \
        [list A1 $load_n A2 [record_bit $bit] B1 $keep_n B2 $state_n($bit) Y $next($bit)] $decoder_place
    set flop [new_cell $flop_master "u_decoder.match_disable\\\[$bit\\\]\$_SDFFE_PP0P_" \
        [list D $next($bit) SI $scan_in($bit) SE $scan_enable CLK $leaf QN $state_n($bit)] $decoder_place]
    lappend flops $flop
}
lappend touched $scan_enable $leaf

# Slot choice
# Each slot's free term gets the disable bit: a not-free net is ORed with the bit, a free net
# ANDed with its inverse. The new net takes every load of the old one. The slot choice lies
# about 120 um from the register, so a driver beside each flop carries the bit there.
for {set slot 0} {$slot < 4} {incr slot} {
    set old [find_net $eco_point(slot_free_net,$slot)]
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set place [pin_center $old]
    set flop_box [[lindex $flops $slot] getBBox]
    set flop_place [list [$flop_box xMin] [$flop_box yMin]]
    set gated [new_net "eco_slot_free_$slot"]
    set carried [new_net "eco_match_disable_$slot"]
    if {$eco_point(slot_free_polarity,$slot) eq "free"} {
        new_cell BUFx6f_ASAP7_75t_$logic "eco_disable_drive_$slot" [list A $state_n($slot) Y $carried] $flop_place
        new_cell AND2x2_ASAP7_75t_$logic "eco_slot_free_and_$slot" [list A $old B $carried Y $gated] $place
    } else {
        new_cell INVx8_ASAP7_75t_$logic "eco_disable_drive_$slot" [list A $state_n($slot) Y $carried] $flop_place
        new_cell OR2x2_ASAP7_75t_$logic "eco_slot_busy_or_$slot" [list A $old B $carried Y $gated] $place
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $gated
    }
    lappend touched $old
    puts "ECO: slot $slot free term [$old getName] ([llength $loads] loads) gated into [$gated getName]"
}

[$last findITerm SI] disconnect
[$last findITerm SI] connect $state_n(3)
lappend touched $link_net
puts "ECO: [llength $flops] flops stitched between [$first getName] and [$last getName]"

# The chain that holds the link, traced back to its scan input port
set net $link_net
while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "the scan link ends in an undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set net [pin_net $inst [expr {[string match SDF* [[$inst getMaster] getName]] ? "SI" : "A"}]]
}
set port [[lindex [$net getBTerms] 0] getName]
if {![regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
    error "the scan link traces back to $port, not a scan input"
}
set chains_in [open $::env(SCAN_CHAINS_IN)]
set chains_out [open $stage_dir/scan_chains.rpt w]
while {[gets $chains_in line] >= 0} {
    if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)} $line -> index clock length ending] && $index == $chain} {
        set line [format "%5d  %-8s %6d  %s" $index $clock [expr {$length + [llength $flops]}] $ending]
    }
    puts $chains_out $line
}
close $chains_in
close $chains_out
puts "ECO: chain $chain is [llength $flops] flops longer"

# Only the new cells may have moved
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        error "cell $name moved or changed"
    }
}
puts "ECO: [llength $added] cells added: [lsort [lmap inst $added {[$inst getMaster] getName}]]"

# Routing
global_route -start_incremental
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set violations [routing_violations $stage_dir/drc.rpt]
puts "Routing: $violations violations left, [llength $touched] nets routed again"
if {$violations > 0} {
    error "$violations routing violations after the edit, listed in $stage_dir/drc.rpt"
}

set_extraction_rules_file $::env(RCX_RULES)
extract_for_timing $::env(RCX_RULES)
report_stage
file delete -force $stage_dir/new_paths.rpt
foreach flop $flops {
    report_checks -to [get_pins [$flop getName]/D] -format full_clock_expanded -fields {slew capacitance fanout} >> $stage_dir/new_paths.rpt
    report_checks -from [get_pins [$flop getName]/CLK] -format full_clock_expanded -fields {slew capacitance fanout} >> $stage_dir/new_paths.rpt
    report_checks -path_delay min -to [get_pins [$flop getName]/D] -format full_clock_expanded >> $stage_dir/new_paths.rpt
    report_checks -path_delay min -to [get_pins [$flop getName]/SI] -format full_clock_expanded >> $stage_dir/new_paths.rpt
}
check_timed
check_supplies
save_stage
