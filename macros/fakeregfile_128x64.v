// Simulation model of the two-port frame bank macro, with the pins of its LEF
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [6:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             wclk
);

  reg [63:0] mem [0:127];

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];

  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);

endmodule
