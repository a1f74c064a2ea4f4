/^endmodule/i\
 SDFHx2_ASAP7_75t_L case_extra_flop (.CLK(core_clk),\
    .D(1'b0),\
    .QN(),\
    .SE(scan_en),\
    .SI(1'b0));
