// Fabric-side clip port register and ready
module hrc_clip_port (
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  input  logic        clip_valid,
  output logic        clip_ready,
  input  logic [63:0] clip_data,

  output logic        fifo_valid,
  output logic [63:0] fifo_data,
  input  logic [4:0]  fifo_used,
  input  logic        fifo_running
);

  logic accept;
  logic [5:0] committed;

  assign accept = clip_valid && clip_ready;

  // Entries taken or promised before the next ready cycle
  assign committed = {1'b0, fifo_used} + 6'(fifo_valid) + 6'(accept);

  // Ready needs two free entries beyond every committed record, so the record accepted in the
  // next cycle always fits even though the synchronized read pointer lags.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fifo_valid <= 1'b0;
      clip_ready <= 1'b0;
    end else begin
      fifo_valid <= accept;
      clip_ready <= fifo_running && committed <= 6'd14;
    end
    fifo_data <= clip_data;
  end

  // Check guard
  // From a random start the reset chain can give a short false pulse before the real reset, so the
  // checks wait for four reset edges in a row. These flops alone have a start value, and only the
  // checks read them, so synthesis removes them.
  logic [2:0] reset_history = '0;
  logic       checks_on = 1'b0;

  always_ff @(posedge fab_clk) begin
    reset_history <= {reset_history[1:0], !fab_rst_n};
    checks_on <= checks_on | (&reset_history & !fab_rst_n);
  end

  // Overflow
  assert property (@(posedge fab_clk) disable iff (fab_rst_n !== 1'b1 || checks_on !== 1'b1)
    !(fifo_valid && fifo_running && fifo_used >= 5'd16));

endmodule
