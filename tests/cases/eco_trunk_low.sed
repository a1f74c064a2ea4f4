# The root net of the top's core clock tree drops its M7 trunk segments onto M5
/^ *- clknet_0_core_clk /,/;$/s/NEW M7 (/NEW M5 (/
