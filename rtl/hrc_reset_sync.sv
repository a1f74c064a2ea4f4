// Reset synchronizer: asserts and releases two edges after the pin, so both edges are synchronous.
// The flops have no asynchronous reset, so the clock must run while the pin is low.
module hrc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic first;

  always_ff @(posedge clk) begin
    first <= rst_pin_n;
    rst_n <= first;
  end

endmodule
