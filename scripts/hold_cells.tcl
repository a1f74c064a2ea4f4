# Cells that hold repair put into a routed top, by the pin they delay

proc fail {message} {
    puts "HOLD CELLS FAIL: $message"
    exit 1
}

set db_file $::env(HOLD_DB)
set report_file $::env(REPORT_FILE)
file delete -force $report_file
if {![file readable $db_file] || [catch {read_db $db_file}]} {
    fail "cannot read $db_file"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$db_file holds no design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc unit_of {inst} {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        return spares
    }
    if {[string first . $name] < 0} {
        return top
    }
    lindex [split $name .] 0
}

proc value_or {dictionary key {default 0}} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

proc area_of {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}
}

# Hold cells
# Repair names its own cells hold<N>. A port buffer that it resized keeps its name, so the
# kit's delay cells, which no other step may use, are also taken by master in any flavour.
set stems $::env(DELAY_CELLS)
proc is_delay {inst} {
    set master [[$inst getMaster] getName]
    foreach stem $::stems {
        if {[string match ${stem}_* $master]} {
            return 1
        }
    }
    return 0
}

# Spare cells wait unconnected for a later fix, so their delay cells are left out here and
# counted apart.
set hold [dict create]
set placed 0
set spares 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ni {CORE_SPACER CORE_WELLTAP}} {
        incr placed
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]] || [is_delay $inst]} {
        dict set hold $inst 1
    }
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Loads of a net that are signal inputs or output ports, as pins
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

# Scan chains
# A chain runs from its scan_in port through SI and QN of each flop, and through a partition
# from its scan_in pin to the scan_out pin of the same index, up to the scan_out port. The
# links may carry hold cells and repair buffers. Each pin reached is recorded with its chain
# and the delay cells on the way to it.
proc is_scan_pin {load} {
    if {[$load getTypeName] eq "dbBTerm"} {
        return [string match scan_out* [$load getName]]
    }
    set master [[$load getInst] getMaster]
    set pin [[$load getMTerm] getName]
    expr {($pin eq "SI" && [string match SDF* [$master getName]]) ||
        ([$master getName] in $::env(BLOCKS) && [string match scan_in* $pin])}
}

proc scan_link {net path} {
    set found {}
    foreach load [loads_of $net] {
        if {[is_scan_pin $load]} {
            lappend found [list $load $path]
            continue
        }
        if {[$load getTypeName] eq "dbBTerm"} {
            continue
        }
        set inst [$load getInst]
        if {[dict exists $::hold $inst] || [string match BUF* [[$inst getMaster] getName]]} {
            set out [output_of $inst]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend found {*}[scan_link [$out getNet] [concat $path $inst]]
            }
        }
    }
    return $found
}

set inst_count [llength [$block getInsts]]
set chain_of [dict create]
set link_cells [dict create]
set links {}
foreach {clock indices} $::env(SCAN_CHAINS) {
    foreach index $indices {
        set port [$block findBTerm scan_in\[$index\]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail "chain $index has no scan_in port net"
        }
        set net [$port getNet]
        set steps 0
        while 1 {
            set next [scan_link $net {}]
            if {[llength $next] != 1} {
                fail "chain $index on $clock: [llength $next] scan pins follow net [$net getName]"
            }
            lassign [lindex $next 0] pin path
            set delays [llength [lmap inst $path {if {![dict exists $::hold $inst]} continue; set inst}]]
            foreach inst $path {
                if {[dict exists $::hold $inst]} {
                    dict set link_cells $clock $inst 1
                }
            }
            if {[$pin getTypeName] eq "dbBTerm"} {
                if {[$pin getName] ne "scan_out\[$index\]"} {
                    fail "chain $index on $clock ends at [$pin getName]"
                }
                break
            }
            set inst [$pin getInst]
            if {[[$pin getMTerm] getName] eq "SI"} {
                dict set chain_of $pin $index
                lappend links [list $index $clock $delays]
                set out [$inst findITerm QN]
            } else {
                set out [$inst findITerm [string map {scan_in scan_out} [[$pin getMTerm] getName]]]
            }
            if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                fail "chain $index on $clock stops at [$inst getName]"
            }
            set net [$out getNet]
            if {[incr steps] > $inst_count} {
                fail "chain $index on $clock loops"
            }
        }
    }
}

# Load classes
# A load is classed by its pin, a hold cell by the loads at the end of its chain of hold
# cells. A cell whose loads fall into more than one class gets a mixed class.
proc load_class {load} {
    if {[$load getTypeName] eq "dbBTerm"} {
        return "output port"
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set pin [[$load getMTerm] getName]
    if {[$master isBlock]} {
        if {$name in $::env(BLOCKS)} {
            return "partition input, $name"
        }
        return "macro input, $name"
    }
    if {[string match SDF* $name] && $pin eq "SI"} {
        if {![dict exists $::chain_of $load]} {
            fail "[$inst getName]/SI is on no traced chain"
        }
        return "scan SI, [unit_of $inst]"
    }
    if {[string match SDF* $name] && $pin eq "D"} {
        return "flop D, [unit_of $inst]"
    }
    if {[string match SDF* $name] && $pin eq "SE"} {
        return "scan enable, [unit_of $inst]"
    }
    if {[string match ICG* $name] && $pin eq "ENA"} {
        return "clock-gate enable, [unit_of $inst]"
    }
    if {[$master getType] eq "CORE" && [$master findMTerm CLK] eq "NULL"} {
        return "logic input, [unit_of $inst]"
    }
    fail "[$inst getName]/$pin ($name) is a load of no known kind"
}

# Load pins at the end of a chain of hold cells
set ends [dict create]
proc ends_of {inst} {
    if {[dict exists $::ends $inst]} {
        return [dict get $::ends $inst]
    }
    dict set ::ends $inst {}
    set out [output_of $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || ![llength [loads_of [$out getNet]]]} {
        fail "[$inst getName] drives nothing"
    }
    set found {}
    foreach load [loads_of [$out getNet]] {
        if {[$load getTypeName] eq "dbITerm" && [dict exists $::hold [$load getInst]]} {
            lappend found {*}[ends_of [$load getInst]]
        } else {
            lappend found $load
        }
    }
    if {![llength $found]} {
        fail "[$inst getName] drives nothing but other hold cells in a loop"
    }
    dict set ::ends $inst $found
    return $found
}

# Counts by class, and scan SI cells by chain
set count [dict create]
set area [dict create]
set by_chain [dict create]
set delay_cells 0
dict for {inst unused} $hold {
    set loads [ends_of $inst]
    set classes [lsort -unique [lmap load $loads {load_class $load}]]
    if {[llength $classes] == 1} {
        set class [lindex $classes 0]
    } else {
        set class "mix: [join [lsort -unique [lmap class $classes {lindex [split $class ,] 0}]] { + }]"
    }
    dict incr count $class
    dict set area $class [expr {[value_or $area $class] + [area_of $inst]}]
    incr delay_cells [is_delay $inst]
    if {[string match "scan SI*" $class]} {
        set chains [lmap load $loads {dict get $chain_of $load}]
        dict incr by_chain [join [lsort -unique -integer $chains] +]
    }
}

# Checks that the counts add up
set total [dict size $hold]
set summed [tcl::mathop::+ {*}[dict values $count]]
if {$summed != $total} {
    fail "the classes hold $summed cells, not the $total hold cells"
}
set scan_cells [tcl::mathop::+ 0 {*}[lmap {class cells} $count {expr {[string match "scan SI*" $class] ? $cells : 0}}]]
set chained [tcl::mathop::+ 0 {*}[dict values $by_chain]]
if {$chained != $scan_cells} {
    fail "the chains hold $chained scan SI cells, not $scan_cells"
}

# Table
set order {"scan SI" "flop D" "scan enable" "clock-gate enable" "macro input" "partition input" "output port" "logic input" "mix"}
proc class_rank {a b} {
    set rank_a [lsearch -glob $::order "[lindex [split $a ,:] 0]*"]
    set rank_b [lsearch -glob $::order "[lindex [split $b ,:] 0]*"]
    if {$rank_a != $rank_b} {
        return [expr {$rank_a - $rank_b}]
    }
    string compare $a $b
}
set lines {}
lappend lines [format "%-44s %7s %10s" class cells "area um2"]
foreach class [lsort -command class_rank [dict keys $count]] {
    lappend lines [format "%-44s %7d %10.2f" $class [dict get $count $class] [dict get $area $class]]
}
lappend lines [format "%-44s %7d %10.2f" "all hold-repair cells" $total [tcl::mathop::+ {*}[dict values $area]]]
lappend lines [format "%-44s %7d" "delay cells among them" $delay_cells]
lappend lines [format "%-44s %7d" "placed cells (partitions, macros one each)" $placed]
lappend lines [format "%-44s %7d" "spare cells among them" $spares]
lappend lines [format "%-44s %7d" "placed cells without spares" [expr {$placed - $spares}]]
foreach {clock indices} $::env(SCAN_CHAINS) {
    lappend lines [format "%-44s %7d" "hold cells on $clock chain links" [dict size [value_or $link_cells $clock {}]]]
}

lappend lines "" [format "%-6s %-9s %8s %10s %11s %8s %8s" chain clock "SI links" "with cells" "hold cells" "per link" "SI cells"]
foreach {clock indices} $::env(SCAN_CHAINS) {
    foreach index $indices {
        set own [lmap link $links {if {[lindex $link 0] != $index} continue; lindex $link 2}]
        set delayed [llength [lmap cells $own {if {!$cells} continue; set cells}]]
        set cells [tcl::mathop::+ 0 {*}$own]
        lappend lines [format "%-6s %-9s %8d %10d %11d %8.2f %8d" $index $clock [llength $own] $delayed $cells \
            [expr {[llength $own] ? double($cells) / [llength $own] : 0}] [value_or $by_chain $index]]
    }
}
foreach {chains cells} $by_chain {
    if {[string first + $chains] >= 0} {
        lappend lines [format "%-6s %-9s %8s %10s %11s %8s %8d" $chains mixed "" "" "" "" $cells]
    }
}

set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
