# Matcher partition, modes func and shift
# Times in ps, loads in fF.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
}

# core_clk
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 952
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# The template macro has a typical view only, so it gets twice the cell margin.
set template_macro [get_lib_cells */fakeram_256x128]
set_timing_derate -late [expr {1.10 * $aging}] -cell_delay $template_macro
set_timing_derate -early 0.90 -cell_delay $template_macro

# Electrical limits
set_max_transition 100 [current_design]
set_max_transition 60 -clock_path [get_clocks core_clk]

# Ports
# Abstract views are written without port drivers, or the driver's delay would be counted into every arc.
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {$mode eq "shift" && [get_name $port] eq "scan_en"} {
        continue
    }
    lappend inputs $port
}
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Boundary budget
# Every pin is registered on both sides, and the partition takes 40% of the cycle at each edge.
source /opt/signoff/sdc.tcl
set boundary [at_mean_arrival core_clk]
set_input_delay {*}$boundary -max [expr {0.6 * $period}] $inputs
set_input_delay {*}$boundary -min 0 $inputs
set_output_delay {*}$boundary -max [expr {0.6 * $period}] [all_outputs]
set_output_delay {*}$boundary -min 0 [all_outputs]
