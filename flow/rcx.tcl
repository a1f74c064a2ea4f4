# Parasitics of a finished level for the reports, extracted from its DEF with the rules that sign-off uses

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(RCX_DEF)

# Via resistance from the kit's RC settings
# The technology LEF gives the cut layers no resistance, and the extractor would take every
# via as a short. The RC settings give it in the Liberty unit, which one library sets here.
read_liberty [lindex $::env(LIBS_SS) 0]
set ohms [sta::unit_scale resistance]
set file [open $::env(RC_TCL)]
set vias 0
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * $ohms}]
        incr vias
    }
}
close $file
if {!$vias} {
    error "$::env(RC_TCL) gives no via resistance"
}
puts "Via resistance of $vias cut layers from $::env(RC_TCL)"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
