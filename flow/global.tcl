# Global placement and scan stitching by location

source flow/common.tcl
load_stage

set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use [concat $::env(DONT_USE) $::env(DONT_USE_BEFORE_REPAIR)]

global_placement -density $::env(PLACE_DENSITY)

# What drives a pin, looking back through buffers, inverters and clock gates: an instance or a port
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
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
        if {$driver eq "NULL"} {
            return NULL
        }
        set through NULL
        foreach pin {A CLK} {
            if {[$driver findITerm GCLK] ne "NULL" || [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
                set through [$driver findITerm $pin]
            }
            if {$through ne "NULL"} {
                break
            }
        }
        if {$through eq "NULL"} {
            return $driver
        }
        set net [$through getNet]
    }
    return NULL
}

proc clock_of {flop} {
    set root [source_of [$flop findITerm CLK]]
    if {$root eq "NULL" || [$root getTypeName] ne "dbBTerm"} {
        error "scan flop [$flop getName] has no clock from a port"
    }
    return [$root getName]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops by clock domain
set domains [dict create]
set clock [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set root [clock_of $inst]
        dict lappend domains $root $inst
        dict set clock $inst $root
    }
}

# Synchronizers
# A first stage takes its data from another domain or from an asynchronous port. It is put
# right ahead of its second stage, so its output feeds nothing else, also along the chain.
set async_ports {}
if {[info exists ::env(ASYNC_PORTS)]} {
    set async_ports $::env(ASYNC_PORTS)
}
set first_stages [dict create]
dict for {inst root} $clock {
    set source [source_of [$inst findITerm D]]
    if {$source eq "NULL"} {
        continue
    }
    if {[$source getTypeName] eq "dbBTerm"} {
        set crossing [expr {[$source getName] in $async_ports}]
    } else {
        set crossing [expr {[dict exists $clock $source] && [dict get $clock $source] ne $root}]
    }
    if {$crossing} {
        dict set first_stages $inst 1
    }
}
set ahead_of [dict create]
dict for {inst root} $clock {
    set source [source_of [$inst findITerm D]]
    if {$source ne "NULL" && [dict exists $first_stages $source]} {
        dict set ahead_of $inst $source
    }
}
puts "Scan: [dict size $first_stages] synchronizer first stages, [dict size $ahead_of] kept ahead of their second stage"

# Chains by location
# The flops of a domain are taken in a snake over bands of rows and cut into equal chains,
# so that each chain covers one compact area. QN feeds the next SI, so a chain inverts.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {root indices} $::env(SCAN_CHAINS) {
    set flops [dict get $domains $root]
    set band [expr {max($row_height, int(sqrt(2.0 * [$core dx] * [$core dy] / [llength $flops])))}]
    set keyed {}
    foreach inst $flops {
        if {[dict exists $first_stages $inst] && $inst in [dict values $ahead_of]} {
            continue
        }
        lassign [center $inst] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $item 2]
        if {[dict exists $ahead_of $inst] && [dict get $ahead_of $inst] ni $order} {
            lappend order [dict get $ahead_of $inst]
        }
        lappend order $inst
    }

    set count [llength $indices]
    set total [llength $order]
    foreach index $indices part [lsearch -all $indices *] {
        set chain [lrange $order [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
        set net [[$block findBTerm scan_in\[$index\]] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_in\[$index\]]
            [$block findBTerm scan_in\[$index\]] connect $net
        }
        foreach inst $chain {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        set port [$block findBTerm scan_out\[$index\]]
        set tie [$port getNet]
        $port disconnect
        $port connect $net
        puts "Scan: chain $index on $root has [llength $chain] flops"

        # The constant that stood in for the chain goes once nothing reads it
        if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
            set cell [[lindex [$tie getITerms] 0] getInst]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $tie
        }
    }
}

# Place again with the chains in, and legalize before any repair
global_placement -density $::env(PLACE_DENSITY) -incremental
detailed_placement
check_placement

check_timed
check_macros
check_supplies
report_design_area
save_stage
write_verilog $stage_dir/$design.v
