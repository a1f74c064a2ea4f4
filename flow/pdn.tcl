# Power grid: rails, followpins, straps and the drops into macros and partitions

source flow/common.tcl
load_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Vias between two layers, with the cut pitch where the kit's default spacing is too tight
proc connect {grid lower upper cut_pitch} {
    set options {}
    if {$cut_pitch > 0} {
        lappend options -cut_pitch [list $cut_pitch $cut_pitch]
    }
    add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$options
}

# Core grid
# M1 rails and M2 followpins on every row, then the straps of PDN_STRAPS; the straps on
# PDN_PIN_LAYER are the level's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# A layer in PDN_TRIM stops its straps that distance short of the far edge of the core.
set trim [dict create {*}$::env(PDN_TRIM)]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {layer width spacing pitch offset} $::env(PDN_STRAPS) {
    set options {}
    if {[dict exists $trim $layer]} {
        set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
        set extent [expr {($vertical ? [$core dx] : [$core dy]) / double($dbu)}]
        set room [expr {$extent - [dict get $trim $layer] - $offset - 2 * $width - $spacing}]
        lappend options -number_of_straps [expr {int(floor($room / $pitch)) + 1}]
    }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$options
}
foreach {lower upper cut_pitch} $::env(PDN_CONNECTS) {
    connect core $lower $upper $cut_pitch
}

# Kit macros
# The template macros and frame banks carry their supply on M4 stripes, which the M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(PDN_MACROS) \
    -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M5}

# Partitions
# A partition's pins are its M6 straps, which the top's M7 straps cross.
if {[llength $::env(BLOCKS)]} {
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(BLOCKS) -halo {0 0}
    foreach {lower upper cut_pitch} $::env(BLOCK_CONNECTS) {
        connect partitions $lower $upper $cut_pitch
    }
}

pdngen
check_supplies 0
save_stage
