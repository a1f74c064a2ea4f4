# Detailed placement and repair, clocks still ideal

source flow/common.tcl
load_stage

set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [concat $::env(DONT_USE) $::env(DONT_USE_BEFORE_REPAIR)]
estimate_parasitics -placement
report_worst_slack -max > $stage_dir/slack_before_repair.rpt
report_tns >> $stage_dir/slack_before_repair.rpt

# Slew, capacitance and fanout, which also gives scan_en its buffer tree
repair_design
detailed_placement

# Setup repair, the only step that may take SLVT cells
unset_dont_use $::env(DONT_USE_BEFORE_REPAIR)
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

# The SLVT share is a limit of the specification
set cells 0
set fast 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr fast
    }
}
set share [expr {100.0 * $fast / $cells}]
puts [format "Cells: %d logic cells, %d SLVT (%.1f%%)" $cells $fast $share]
if {$share > $::env(SLVT_LIMIT)} {
    error [format "SLVT share %.1f%% is over the limit of %s%%" $share $::env(SLVT_LIMIT)]
}

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $stage_dir/worst_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $stage_dir/endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt

check_timed
check_macros
check_supplies
save_stage
write_verilog $stage_dir/$design.v
