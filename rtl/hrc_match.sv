// Matcher partition: correlates each 16x16 window with its class's nominal and failure
// templates and normalizes both scores by the window's deviation. Rows arrive one a cycle two
// cycles after their win_ahead_valid, meet the template rows read in the meantime, and are
// summed into the two dot products and the moments S1 and S2. At the last row the sums go to the
// normalizer, which returns the scores in window order while the next window is accumulated.
module hrc_match (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic win_desc_valid,
  input  logic [4:0] win_class,
  input  logic [15:0] win_thr_nominal,
  input  logic [15:0] win_thr_failure,
  input  logic win_ahead_valid,
  input  logic [3:0] win_ahead_row,
  input  logic win_row_valid,
  input  logic [127:0] win_row_data,
  input  logic win_tmpl_write,
  input  logic [9:0] win_tmpl_addr,
  output logic score_valid,
  output logic [34:0] score_data,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  localparam int ROW_CYCLES = hrc_pkg::ROW_CYCLES;

  // The flow stitches the scan chains
  assign scan_out = '0;

  // Reset, registered once before fan-out
  logic reset;

  always_ff @(posedge core_clk)
    reset <= !core_rst_n;

  // Pin registers
  logic desc_valid;
  logic [4:0] desc_class;
  logic [15:0] desc_thr_nominal;
  logic [15:0] desc_thr_failure;
  logic ahead_valid;
  logic [3:0] ahead_row;
  logic row_valid;
  logic [127:0] row_data;
  logic tmpl_write;
  logic [9:0] tmpl_addr;

  always_ff @(posedge core_clk)
    if (reset) begin
      desc_valid <= 1'b0;
      ahead_valid <= 1'b0;
      row_valid <= 1'b0;
      tmpl_write <= 1'b0;
    end else begin
      desc_valid <= win_desc_valid;
      ahead_valid <= win_ahead_valid;
      row_valid <= win_row_valid;
      tmpl_write <= win_tmpl_write;
    end

  always_ff @(posedge core_clk) begin
    desc_class <= win_class;
    desc_thr_nominal <= win_thr_nominal;
    desc_thr_failure <= win_thr_failure;
    ahead_row <= win_ahead_row;
    row_data <= win_row_data;
    tmpl_addr <= win_tmpl_addr;
  end

  // Class and threshold queue
  logic [4:0] newest_class;
  logic [15:0] head_thr_nominal;
  logic [15:0] head_thr_failure;
  logic queue_full;
  logic queue_empty;

  hrc_class_queue u_class_queue (
    .clk(core_clk),
    .reset(reset),
    .push(desc_valid),
    .push_class(desc_class),
    .push_thr_nominal(desc_thr_nominal),
    .push_thr_failure(desc_thr_failure),
    .pop(score_valid),
    .newest_class(newest_class),
    .head_thr_nominal(head_thr_nominal),
    .head_thr_failure(head_thr_failure),
    .full(queue_full),
    .empty(queue_empty)
  );

  // Row control
  logic [3:0] ram_enable;
  logic ram_write;
  logic [7:0] ram_address;
  logic read_high;
  logic load_pixels;
  /* verilator lint_off UNUSEDSIGNAL */
  logic use_failure_template;
  /* verilator lint_on UNUSEDSIGNAL */
  logic accumulate_nominal;
  logic accumulate_failure;
  logic accumulate_moments;
  logic [2:0] first_row;
  logic window_done;

  hrc_match_control u_control (
    .clk(core_clk),
    .reset(reset),
    .desc_valid(desc_valid),
    .desc_class(desc_class),
    .ahead_valid(ahead_valid),
    .ahead_row(ahead_row),
    .row_valid(row_valid),
    .tmpl_write(tmpl_write),
    .tmpl_addr(tmpl_addr),
    .newest_class(newest_class),
    .ram_enable(ram_enable),
    .ram_write(ram_write),
    .ram_address(ram_address),
    .read_high(read_high),
    .load_pixels(load_pixels),
    .use_failure_template(use_failure_template),
    .accumulate_nominal(accumulate_nominal),
    .accumulate_failure(accumulate_failure),
    .accumulate_moments(accumulate_moments),
    .first_row(first_row),
    .window_done(window_done)
  );

  // Template memories: 0 nominal 0-15, 1 nominal 16-31, 2 failure 0-15, 3 failure 16-31
  logic [3:0][127:0] ram_data;

  for (genvar macro = 0; macro < 4; macro++) begin : g_template
    hrc_template_ram u_ram (
      .clk(core_clk),
      .scan_en(scan_en),
      .enable(ram_enable[macro]),
      .write(ram_write),
      .address(ram_address),
      .write_data(row_data),
      .read_data(ram_data[macro])
    );
  end

  // Template rows, registered with the pixel row at the end of cycle 3
  logic [127:0] nominal_row;
  logic [127:0] failure_row;

  always_ff @(posedge core_clk) begin
    nominal_row <= read_high ? ram_data[1] : ram_data[0];
    failure_row <= read_high ? ram_data[3] : ram_data[2];
  end

  // Dot products
  // The Baugh-Wooley rows leave out 2^8 - 2^15 per product, 2^16 - 2^23 per window.
  localparam logic [23:0] DOT_INITIAL = 24'h810000;

  logic [19:0] nominal_sum;
  logic [19:0] nominal_carry;
  logic [19:0] failure_sum;
  logic [19:0] failure_carry;

  if (ROW_CYCLES == 1) begin : g_two_arrays
    hrc_product_array u_nominal_array (
      .clk(core_clk),
      .load_pixels(load_pixels),
      .pixels(row_data),
      .template_row(nominal_row),
      .sum(nominal_sum),
      .carry(nominal_carry)
    );

    hrc_product_array u_failure_array (
      .clk(core_clk),
      .load_pixels(load_pixels),
      .pixels(row_data),
      .template_row(failure_row),
      .sum(failure_sum),
      .carry(failure_carry)
    );
  end else begin : g_shared_array
    hrc_product_array u_array (
      .clk(core_clk),
      .load_pixels(load_pixels),
      .pixels(row_data),
      .template_row(use_failure_template ? failure_row : nominal_row),
      .sum(nominal_sum),
      .carry(nominal_carry)
    );

    assign failure_sum = nominal_sum;
    assign failure_carry = nominal_carry;
  end

  logic [23:0] dot_nominal;
  logic [23:0] dot_failure;

  hrc_accumulator #(
    .WIDTH(24),
    .INPUT_WIDTH(20),
    .INITIAL(DOT_INITIAL)
  ) u_nominal_total (
    .clk(core_clk),
    .enable(accumulate_nominal),
    .first(first_row[0]),
    .sum(nominal_sum),
    .carry(nominal_carry),
    .total(dot_nominal)
  );

  hrc_accumulator #(
    .WIDTH(24),
    .INPUT_WIDTH(20),
    .INITIAL(DOT_INITIAL)
  ) u_failure_total (
    .clk(core_clk),
    .enable(accumulate_failure),
    .first(first_row[1]),
    .sum(failure_sum),
    .carry(failure_carry),
    .total(dot_failure)
  );

  // Moments
  logic [15:0] sum_pixels;
  logic [23:0] sum_squares;

  hrc_moments u_moments (
    .clk(core_clk),
    .load_pixels(load_pixels),
    .pixels(row_data),
    .accumulate(accumulate_moments),
    .first(first_row[2]),
    .sum_pixels(sum_pixels),
    .sum_squares(sum_squares)
  );

  // Normalizer
  hrc_normalizer u_normalizer (
    .clk(core_clk),
    .reset(reset),
    .window_done(window_done),
    .dot_nominal(dot_nominal),
    .dot_failure(dot_failure),
    .sum_pixels(sum_pixels),
    .sum_squares(sum_squares),
    .thr_nominal(head_thr_nominal),
    .thr_failure(head_thr_failure),
    .score_valid(score_valid),
    .score_data(score_data)
  );

  // Check guard
  // From a random start the reset chain can give a short false pulse before the real reset, so the
  // checks wait for four reset edges in a row. These flops alone have a start value, and only the
  // checks read them, so synthesis removes them.
  logic [2:0] reset_history = '0;
  logic       checks_on = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[1:0], reset};
    checks_on <= checks_on | (&reset_history & reset);
  end

  // At most four windows between descriptor and score
  assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || checks_on !== 1'b1) !(desc_valid && queue_full));
  assert property (@(posedge core_clk) disable iff (reset !== 1'b0 || checks_on !== 1'b1) !(score_valid && queue_empty));

endmodule
