# Power grid: rails, followpins, straps and the macros' drops

source flow/common.tcl
load_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 rails and M2 followpins on every row, M5 and M6 straps; the M6 straps are the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $::env(STRAP_M5) width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $::env(STRAP_M6) width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
# The template macros carry their supply on M4 stripes, which the M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies 0
save_stage
