// Frame bank macro with gated read and write clocks
module hrc_frame_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;
  logic macro_read_enable;
  logic macro_write_enable;

  // Enables held off during shift so random scan data never writes the band
  assign macro_read_enable = read_enable & ~scan_en;
  assign macro_write_enable = write_enable & ~scan_en;

  hrc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  hrc_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .ren_in(macro_read_enable),
    .rclk(read_clk),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .wen_in(macro_write_enable),
    .wclk(write_clk)
  );

endmodule
