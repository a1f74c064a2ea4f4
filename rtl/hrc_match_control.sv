// Row control of the matcher: template addressing, and the flags that follow each row through
// the product pipeline. Rows are counted from their win_ahead_valid cycle (cycle 1): the
// template is read in cycle 2, the row and its template words are registered at the end of
// cycle 3, the product input registers load at the end of cycle 4, and the accumulators add the
// row at the end of cycle 7. With 16 products a row makes two passes, nominal then failure.
module hrc_match_control (
  input  logic clk,
  input  logic reset,
  input  logic desc_valid,
  input  logic [4:0] desc_class,
  input  logic ahead_valid,
  input  logic [3:0] ahead_row,
  input  logic row_valid,
  input  logic tmpl_write,
  input  logic [9:0] tmpl_addr,
  input  logic [4:0] newest_class,
  output logic [3:0] ram_enable,
  output logic ram_write,
  output logic [7:0] ram_address,
  output logic read_high,
  output logic load_pixels,
  output logic use_failure_template,
  output logic accumulate_nominal,
  output logic accumulate_failure,
  output logic accumulate_moments,
  output logic [2:0] first_row,
  output logic window_done
);

  localparam int ROW_CYCLES = hrc_pkg::ROW_CYCLES;

  // Template memories, cycle 2
  // Row 0 takes its class from the pins, because the descriptor comes with it, and every later
  // row from the newest queue entry.
  logic [4:0] read_class;

  assign read_class = desc_valid ? desc_class : newest_class;
  assign ram_write = tmpl_write;
  assign ram_address = tmpl_write ? tmpl_addr[7:0] : {read_class[3:0], ahead_row};

  for (genvar macro = 0; macro < 4; macro++) begin : g_enable
    assign ram_enable[macro] = (ahead_valid && read_class[4] == 1'(macro % 2)) || (tmpl_write && tmpl_addr[9:8] == 2'(macro));
  end

  always_ff @(posedge clk)
    if (ahead_valid)
      read_high <= read_class[4];

  // Row index, cycles 3 and 4
  logic [3:0] row_cycle3;
  logic [3:0] row_cycle4;

  always_ff @(posedge clk) begin
    row_cycle3 <= ahead_row;
    row_cycle4 <= row_cycle3;
  end

  assign load_pixels = row_valid;

  // Pass flags, cycles 5 to 7
  logic [2:0] pass_valid;
  logic [1:0] pass_first;
  logic [2:0] pass_last;

  if (ROW_CYCLES == 1) begin : g_single_pass
    always_ff @(posedge clk)
      if (reset)
        pass_valid[0] <= 1'b0;
      else
        pass_valid[0] <= row_valid;

    always_ff @(posedge clk) begin
      pass_first[0] <= row_cycle4 == 4'd0;
      pass_last[0] <= row_cycle4 == 4'd15;
    end

    assign use_failure_template = 1'b0;
    assign accumulate_nominal = pass_valid[2];
    assign accumulate_failure = pass_valid[2];
  end else begin : g_two_passes
    logic [2:0] pass_failure;

    always_ff @(posedge clk)
      if (reset) begin
        pass_valid[0] <= 1'b0;
        pass_failure[0] <= 1'b0;
      end else begin
        pass_valid[0] <= row_valid || (pass_valid[0] && !pass_failure[0]);
        pass_failure[0] <= pass_valid[0] && !pass_failure[0];
      end

    always_ff @(posedge clk)
      if (row_valid) begin
        pass_first[0] <= row_cycle4 == 4'd0;
        pass_last[0] <= row_cycle4 == 4'd15;
      end

    always_ff @(posedge clk)
      pass_failure[2:1] <= pass_failure[1:0];

    assign use_failure_template = pass_valid[0] && !pass_failure[0];
    assign accumulate_nominal = pass_valid[2] && !pass_failure[2];
    assign accumulate_failure = pass_valid[2] && pass_failure[2];
  end

  always_ff @(posedge clk)
    if (reset)
      pass_valid[2:1] <= '0;
    else
      pass_valid[2:1] <= pass_valid[1:0];

  always_ff @(posedge clk) begin
    pass_first[1] <= pass_first[0];
    pass_last[2:1] <= pass_last[1:0];
  end

  // Accumulators, end of cycle 7 (cycle 8 for the failure pass of a two-pass row)
  // The first-row flag is copied for the nominal, failure and moments accumulators, because it
  // selects the start value of every accumulator bit ahead of the carry-propagate adders.
  assign accumulate_moments = accumulate_nominal;

  always_ff @(posedge clk)
    first_row <= {3{pass_first[1]}};

  always_ff @(posedge clk)
    if (reset)
      window_done <= 1'b0;
    else
      window_done <= accumulate_failure && pass_last[2];

  // Check guard
  // From a random start the reset chain can give a short false pulse before the real reset, so the
  // checks wait for four reset edges in a row. These flops alone have a start value, and only the
  // checks read them, so synthesis removes them.
  logic [2:0] reset_history = '0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], reset};
    checks_on <= checks_on | (&reset_history & reset);
  end

  // Checks of the window bus
  logic window_open;
  logic [3:0] next_row;
  logic [2:0] recent_ahead;

  always_ff @(posedge clk)
    if (reset) begin
      window_open <= 1'b0;
      next_row <= '0;
      recent_ahead <= '0;
    end else begin
      recent_ahead <= {recent_ahead[1:0], ahead_valid};
      if (ahead_valid) begin
        window_open <= ahead_row != 4'd15;
        next_row <= ahead_row + 4'd1;
      end
    end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_on !== 1'b1) !desc_valid || ahead_valid);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_on !== 1'b1) !(ahead_valid && desc_valid) || (ahead_row == 4'd0 && !window_open));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_on !== 1'b1) !(ahead_valid && !desc_valid) || (window_open && ahead_row == next_row));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_on !== 1'b1) row_valid == recent_ahead[1]);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_on !== 1'b1) !(ROW_CYCLES > 1 && ahead_valid && recent_ahead[0]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_on !== 1'b1) !tmpl_write || !(window_open || ahead_valid || row_valid || |recent_ahead));

endmodule
