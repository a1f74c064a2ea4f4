# Views of a routed level for the level above: LEF, the Liberty of one corner, or the
# constraints of one mode at one corner
# Each corner is written in a session of its own, because with several corners loaded the
# fast view takes the slow clock-to-output.

source flow/common.tcl
set ::clock_tree_built 1

set view $::env(VIEW)
if {$view eq "lef"} {
    read_views
    read_db $::env(STAGE_IN)
    write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef

    # A partition that the top places mirrored must allow it in its abstract
    if {$::env(LEF_SYMMETRY) ne ""} {
        set file [open $stage_dir/$design.lef]
        set text [read $file]
        close $file
        set text [string map [list "  CLASS BLOCK ;\n" "  CLASS BLOCK ;\n  SYMMETRY $::env(LEF_SYMMETRY) ;\n"] $text]
        set file [open $stage_dir/$design.lef w]
        puts -nonewline $file $text
        close $file
    }
} elseif {$view eq "sdc"} {
    # The reference pins of the port budgets are chosen on the extracted clock tree, as in
    # the Liberty views
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    read_views $corner
    read_db $::env(STAGE_IN)
    read_spef $::env(SPEF_FILE)
    read_constraints $mode $corner
    write_sdc $stage_dir/${design}_${mode}_$corner.sdc
} else {
    # The model's clock tree delays come from the routed tree, so the parasitics are read first
    read_views $view
    read_db $::env(STAGE_IN)
    read_spef $::env(SPEF_FILE)
    read_constraints func $view
    write_timing_model -library_name ${design}_$view $stage_dir/${design}_$view.lib
}
