# Top level, modes func and shift
# Times in ps, loads in fF. The partitions are timed by their own Liberty views.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
}

# Clocks
if {$mode eq "shift"} {
    set core_period 10000
    set fab_period 10000
} else {
    set core_period 952
    set fab_period 2500
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 75 [get_clocks fab_clk]

# Scan shift
# Shift holds scan_en high, which turns every flop onto its scan input and blocks the macros.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Long-life derates
# The aging factor (1.07 late on every cell, data and clock) is applied at the slow corner only.
set aging 1.0
if {$role eq "slow"} {
    set aging 1.07
}
set_timing_derate -late [expr {1.05 * $aging}] -cell_delay
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -net_delay

# The frame bank has a typical view only, so it gets twice the cell margin.
set bank_macro [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late [expr {1.10 * $aging}] -cell_delay $bank_macro
set_timing_derate -early 0.90 -cell_delay $bank_macro

# Clock domain crossings
# The clip and result FIFOs pass Gray pointers through two-flop synchronizers and read their
# storage through a mux behind the synchronized pointer; the resets cross by handshake. Each
# crossing path is bounded by one core period, ignoring latency, so that the pointer and the
# data it qualifies arrive within a cycle of the faster clock. Hold is not checked across.
set_max_delay 952 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Electrical limits
set_max_transition 100 [current_design]
set_max_transition 60 -clock_path [get_clocks {core_clk fab_clk}]

# Ports
# Abstract views are written without port drivers, or the driver's delay would be counted into every arc.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fab_edge [at_mean_arrival fab_clk]

# Pixel port, from the adjacent front end
set_input_delay {*}$core_edge -max 380 [get_ports {pix_valid pix_sof pix_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {pix_valid pix_sof pix_data[*]}]

# Clip and result ports on the fabric clock
# res_ready is not registered: it drives the output register's load enable directly.
set fab_inputs [get_ports {clip_valid clip_data[*] clip_flush res_ready}]
set fab_outputs [get_ports {clip_ready res_valid res_data[*]}]
set_input_delay {*}$fab_edge -max 1250 $fab_inputs
set_input_delay {*}$fab_edge -min 0 $fab_inputs
set_output_delay {*}$fab_edge -max 1250 $fab_outputs
set_output_delay {*}$fab_edge -min 0 $fab_outputs

# Resets
# Both reset pins are asynchronous and enter through two-flop synchronizers. Each path from
# the pin is bounded by one period of its own clock, ignoring latency, and hold is not checked.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_max_delay 952 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$fab_edge 0 [get_ports fab_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# Scan ports
# Chains 0 to 18 run on core_clk and chain 19 on fab_clk, each port against its own chain's
# clock. Outside shift, scan_en is timed like a slow data input with a fifth of the core
# period against core_clk. Its setup into the fabric registers is then a crossing under the
# bound of one core period, which is tighter than a fab_clk delay would be. That crossing has
# no hold check, so scan_en also gets a minimum delay of 0 against fab_clk, which checks its
# hold into the fabric flops and the clip FIFO entry gates. A maximum delay on fab_clk would
# make every setup path into the core registers a crossing too, which ignores the clock
# tree's latency and missed by 75 ps at the partitions' macro enables in flat timing.
set scan_delay [expr {0.2 * $core_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in [get_ports scan_in\[$chain\]]
    lappend core_scan_out [get_ports scan_out\[$chain\]]
}
if {$mode ne "shift"} {
    lappend core_scan_in [get_ports scan_en]
}
set_input_delay {*}$core_edge -max $scan_delay $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $scan_delay $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
if {$mode ne "shift"} {
    set_input_delay {*}$fab_edge -min 0 -add_delay [get_ports scan_en]
}
set_input_delay {*}$fab_edge -max $scan_delay [get_ports {scan_in[19]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fab_edge -max $scan_delay [get_ports {scan_out[19]}]
set_output_delay {*}$fab_edge -min 0 [get_ports {scan_out[19]}]
