// Fabric-side result output register
module hrc_result_port (
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  input  logic        fifo_valid,
  input  logic [hrc_pkg::RESULT_BITS-1:0] fifo_data,
  output logic        fifo_ready,
  input  logic        fifo_running,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  // The register holds the bits that a result can set, and the port drives the others at zero.
  logic [hrc_pkg::RESULT_BITS-1:0] res_word;

  assign res_data = hrc_pkg::result_unpack(res_word);

  // res_ready is the one port taken without a register, so a result leaves every cycle it is
  // taken and is never offered twice.
  assign fifo_ready = !res_valid || res_ready;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n || !fifo_running)
      res_valid <= 1'b0;
    else if (fifo_ready)
      res_valid <= fifo_valid;

    if (!fab_rst_n)
      res_word <= '0;
    else if (fifo_ready && fifo_valid)
      res_word <= fifo_data;
  end

endmodule
