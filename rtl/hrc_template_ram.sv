// Template macro wrapper: enables held off in scan shift, clock gated by the chip enable
module hrc_template_ram (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic chip_enable;
  logic write_enable;
  logic gated_clk;

  assign chip_enable = enable & ~scan_en;
  assign write_enable = write & ~scan_en;

  hrc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(chip_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  fakeram_256x128 u_ram (
    .clk(gated_clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
