# Abstract of the placed block for the level above: LEF, or the Liberty of one corner
# Each corner is written in a session of its own, because with several corners loaded the
# fast view takes the slow clock-to-output.

source flow/common.tcl

set view $::env(VIEW)
if {$view eq "lef"} {
    read_views
    read_db $::env(STAGE_IN)
    write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
} else {
    read_views $view
    read_db $::env(STAGE_IN)
    read_constraints func $view
    estimate_parasitics -placement
    write_timing_model -library_name ${design}_$view $stage_dir/${design}_$view.lib
}
