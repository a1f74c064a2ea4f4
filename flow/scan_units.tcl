# Scan flops, their clocks and the units that the stitcher keeps together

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

# Scan flops by clock port (domains, clock), and synchronizer first stages (first_stages, and
# ahead_of from each second stage to its first), as globals
proc find_scan_domains {async_ports} {
    global domains clock first_stages ahead_of
    set block [ord::get_db_block]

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
}

# Stitching units
# A unit is one flop, or a first stage with its second stage right behind it. Orders are cut
# only between units, so no chain or segment ends on a first stage. A unit sits where its
# last flop sits.
proc units_of {flops} {
    set units {}
    set paired {}
    foreach inst $flops {
        if {[dict exists $::first_stages $inst] && $inst in [dict values $::ahead_of]} {
            continue
        }
        if {[dict exists $::ahead_of $inst] && [dict get $::ahead_of $inst] ni $paired} {
            lappend paired [dict get $::ahead_of $inst]
            lappend units [list [dict get $::ahead_of $inst] $inst]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

proc unit_center {unit} {
    center [lindex $unit end]
}
