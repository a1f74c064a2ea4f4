// Scan shift through every chain of the flat netlist, with the macro enables held off
`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime PERIOD = 10ns;
  localparam int RESET_CYCLES = 32;
  localparam int SETTLE_CYCLES = 8;
  localparam int EXTRA_BITS = 64;
  localparam int REPORT_LIMIT = 4;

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

  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) fab_clk = ~fab_clk;

  hrc_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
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

  // Chain lengths as stitched and as traced, inversions and macro enable pins
  `include "scan_chains.svh"

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + EXTRA_BITS;

  // Pattern
  // Each chain gets its own pseudo-random bits from a 32-bit xorshift, so a bit that lands
  // at the wrong depth or in the wrong chain shows as a mismatch.
  bit pattern [CHAIN_COUNT][SHIFT_CYCLES];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic bit [31:0] state = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[31];
      end
    end
  end

  // Macro enables
  // Any enable that is not a known 0 while shifting counts, so an unknown one fails too.
  bit shifting = 1'b0;
  bit enable_seen [ENABLE_COUNT];
  int enable_faults = 0;

  always @(macro_enable or shifting)
    if (shifting && macro_enable !== '0)
      for (int pin = 0; pin < ENABLE_COUNT; pin++)
        if (macro_enable[pin] !== 1'b0 && !enable_seen[pin]) begin
          enable_seen[pin] = 1'b1;
          enable_faults++;
          if (enable_faults <= REPORT_LIMIT)
            $display("%s is %b during shift at %0.2f ns", ENABLE_NAME[pin], macro_enable[pin], $realtime);
        end

  // Shift and compare
  // scan_in changes and scan_out is sampled at the falling edge, half a period from either
  // clock's rising edge. After rising edge e the last flop of a chain of length L holds the
  // bit driven before edge e - L + 1. L is the stitched length, so a chain of another length
  // shows as mismatches.
  int mismatches [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];
  int compared [CHAIN_COUNT];

  initial begin
    automatic int failed_chains = 0;

    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      compared[chain] = 0;
    end

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    scan_en = 1'b1;
    #(PERIOD / 4) shifting = 1'b1;
    @(negedge core_clk);
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      scan_in[chain] = pattern[chain][0];

    for (int edge_index = 0; edge_index < SHIFT_CYCLES; edge_index++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int position = edge_index - CHAIN_LENGTH[chain] + 1;
        if (position >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][position] ^ CHAIN_INVERTS[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = edge_index;
          end
        end
        if (edge_index + 1 < SHIFT_CYCLES)
          scan_in[chain] = pattern[chain][edge_index + 1];
      end
    end

    shifting = 1'b0;
    scan_en = 1'b0;

    $display("chain  length  traced  inverts  compared  mismatches  first at  result");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic bit pass = compared[chain] > 0 && mismatches[chain] == 0 && CHAIN_TRACED[chain] == CHAIN_LENGTH[chain];
      if (!pass) failed_chains++;
      $display("%5d  %6d  %6d  %7d  %8d  %10d  %8s  %s", chain, CHAIN_LENGTH[chain], CHAIN_TRACED[chain],
               CHAIN_INVERTS[chain], compared[chain], mismatches[chain],
               first_mismatch[chain] < 0 ? "-" : $sformatf("%0d", first_mismatch[chain]),
               pass ? "pass" : "FAIL");
    end
    $display("%0d shift cycles at %0.0f MHz, %0d macro enable pins watched, %0d not held at 0",
             SHIFT_CYCLES, 1000.0 / PERIOD, ENABLE_COUNT, enable_faults);
    if (TRACE_FAULTS != 0)
      $display("%0d faults in the netlist trace", TRACE_FAULTS);

    if (failed_chains == 0 && enable_faults == 0 && TRACE_FAULTS == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("%0d chains fail, %0d macro enable pins not held at 0, %0d trace faults", failed_chains, enable_faults,
             TRACE_FAULTS);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * (RESET_CYCLES + SETTLE_CYCLES + SHIFT_CYCLES + 100));
    $error("watchdog: the shift did not finish");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
