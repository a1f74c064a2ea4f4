// clip_flush port register and crossing into the core
module hrc_flush_sync (
  input  logic fab_clk,
  input  logic core_clk,
  input  logic clip_flush,
  output logic flush_hold
);

  logic flush_port;

  always_ff @(posedge fab_clk)
    flush_port <= clip_flush;

  hrc_sync u_sync (
    .clk(core_clk),
    .d(flush_port),
    .q(flush_hold)
  );

endmodule
