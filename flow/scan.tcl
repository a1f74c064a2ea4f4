# Scan flop swap
# Each DFFHQNx flop becomes the SDFHx of its drive and flavour, which has the same D, CLK and QN
# and adds SE on scan_en. The scan inputs are stitched after the first global placement.

source flow/common.tcl
load_stage

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_(.*)$} [$master getName] -> drive flavour]} {
        continue
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_$flavour]
    if {$twin eq "NULL"} {
        error "no scan twin for [$inst getName] ([$master getName])"
    }

    # The twin has two more pins, so the instance is made again under the same name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops swapped to scan flops"

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$plain} {
    error "$plain flops are left without a scan twin"
}

# The scan inputs stay open until the chains are stitched, so timing is checked after that
global_connect
save_stage
