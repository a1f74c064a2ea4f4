# Synthesis of one level, driven by the environment that the Makefile sets

set design $env(DESIGN)
set out $env(SYNTH_DIR)
set_thread_count $env(SYNTH_THREADS)

# Libraries
# The cell libraries come first because the first file read sets the units (ps, fF).
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use -quiet $env(DONT_USE)

# Registers keep their names and polarity for the equivalence check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
# A hardened partition stays an instance, timed by its own Liberty.
set blackboxes {}
if {[info exists env(BLACKBOXES)]} {
    set blackboxes $env(BLACKBOXES)
}
set options {}
foreach box $blackboxes {
    lappend options -blackbox $box
}
read_rtl -top $design {*}$options $env(RTL_FILES)

# Constraints of the functional mode at the slow corner
set env(SIGNOFF_MODE) func
set env(SIGNOFF_ROLE) slow
set env(SIGNOFF_CORNER) SS
read_sdc -read_dir $env(SIGNOFF_HELPER_DIR) $env(SDC_FILE)

synthesize -goal $env(SYNTH_GOAL) -effort $env(SYNTH_EFFORT) -stages $out/stages

# Results
write_netlist $out/$design.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
