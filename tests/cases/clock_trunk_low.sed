# The root net of the core clock tree drops its M6 trunk segments onto M3
/^ *- clknet_0_core_clk /,/;$/s/NEW M6 (/NEW M3 (/
