# Detailed placement and repair, clocks still ideal

source flow/common.tcl
load_stage

set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [concat $::env(DONT_USE) $::env(DONT_USE_BEFORE_REPAIR)]
estimate_parasitics -placement
report_worst_slack -max > $stage_dir/slack_before_repair.rpt
report_tns >> $stage_dir/slack_before_repair.rpt

# A buffer at every port that switches, which sign-off asks for and repairs keep
buffer_ports

# Scan enable tree
# repair_design alone buffers scan_en along the Steiner tree of its nine thousand enables. On
# one layout that took the clip FIFO's enables from the pin on the south edge up to the middle
# of the spine and back, through eight buffers, and the fabric flops' crossing bound then kept
# 930 of them off the slow flop. The enables of each clock in SCAN_ENABLE_SPLIT get a buffer of
# their own at their centre, so that repair_design builds their tree from there. Enables placed
# on a grid of buffers instead came out slower, since setup repair chained the buffers.
if {[info exists ::env(SCAN_ENABLE_SPLIT)]} {
    source flow/scan_units.tcl
    set port_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
    set enable_net $port_net
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm Y] ne "NULL"} {
            set enable_net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set groups [dict create]
    foreach iterm [$enable_net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "SE" || ![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        set root [clock_of $inst]
        if {$root in $::env(SCAN_ENABLE_SPLIT)} {
            dict lappend groups $root $inst
        }
    }
    dict for {root insts} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap inst $insts {lindex [center $inst] 0}]] / double([llength $insts]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap inst $insts {lindex [center $inst] 1}]] / double([llength $insts]) / $dbu}]
        insert_buffer -buffer_cell $::env(SCAN_ENABLE_BUFFER) -load_pins [get_pins [lmap inst $insts {string cat [$inst getName] /SE}]] \
            -location [list $x $y] -buffer_name scan_enable_$root -net_name scan_enable_$root
        puts [format "Scan: the %d enables on %s from a buffer at (%.1f, %.1f)" [llength $insts] $root $x $y]
    }
}

# Slew, capacitance and fanout
repair_design
detailed_placement

# Setup repair, the only step that may take SLVT cells
unset_dont_use $::env(DONT_USE_BEFORE_REPAIR)
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

check_slvt

# Reports
estimate_parasitics -placement
report_stage

check_timed
check_macros
check_supplies
save_stage
write_verilog $stage_dir/$design.v
