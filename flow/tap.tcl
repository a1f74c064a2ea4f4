# Well taps and row ends

source flow/common.tcl
load_stage

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y) -row_min_width 5

global_connect
check_supplies 0
save_stage
