// Every output port of hrc_top known after both resets, with pixels and records idle
module reset_known_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 0.952ns;
  localparam realtime FAB_PERIOD = 2.5ns;
  localparam int RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 400;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;

  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic [63:0] pix_data = '0;

  logic        clip_valid = 1'b0;
  logic        clip_ready;
  logic [63:0] clip_data = '0;
  logic        clip_flush = 1'b0;

  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [63:0] res_data;

  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // Inputs that a case leaves floating
  // +float=NAME releases that input to z, to show that the check catches what follows from it.
  string float_name = "";
  wire   core_rst_n_pin = (float_name == "core_rst_n") ? 1'bz : core_rst_n;
  wire   fab_rst_n_pin = (float_name == "fab_rst_n") ? 1'bz : fab_rst_n;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

  hrc_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n_pin),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n_pin),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_data   (pix_data),
    .clip_valid (clip_valid),
    .clip_ready (clip_ready),
    .clip_data  (clip_data),
    .clip_flush (clip_flush),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Output check
  bit checking = 1'b0;
  int unknown_samples = 0;

  task automatic check_outputs(string clock);
    if ($isunknown({clip_ready, res_valid, res_data, scan_out})) begin
      unknown_samples++;
      if (unknown_samples <= 8)
        $error("unknown output at %t (%s edge): clip_ready=%b res_valid=%b res_data=%h scan_out=%b",
               $realtime, clock, clip_ready, res_valid, res_data, scan_out);
    end
  endtask

  always @(negedge core_clk)
    if (checking) check_outputs("core_clk");

  always @(negedge fab_clk)
    if (checking) check_outputs("fab_clk");

  // Resets
  // The pins are low from the start with both clocks running. They are released apart and
  // between edges, so that the ports are also checked while one side is still in its handshake.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("float=%s", float_name));
    if (float_name != "")
      $display("reset_known: %s left floating", float_name);

    repeat (RESET_CYCLES) @(posedge fab_clk);
    #(CORE_PERIOD / 3) core_rst_n = 1'b1;
    repeat (3) @(posedge fab_clk);
    #(FAB_PERIOD / 3) fab_rst_n = 1'b1;

    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge fab_clk);
    checking = 1'b0;

    if (unknown_samples == 0)
      $display("RESET KNOWN PASS: every output known for %0d fab_clk cycles after reset, clip_ready=%b res_valid=%b",
               CHECK_CYCLES, clip_ready, res_valid);
    else
      $error("RESET KNOWN FAIL: %0d samples with an unknown output", unknown_samples);
    $finish;
  end

endmodule
