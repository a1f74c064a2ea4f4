// Row aligner of one slot.
// A granted word is captured in the slot's register of its bank one cycle after the grant. When a
// row's last word is in, its three words are picked from the capture registers starting at the row's
// first bank and shifted by col mod 8 bytes into the row register, which drives the partition's row
// bus. Template data for a broadcast write is loaded through the same register.
module hrc_row_aligner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       read_grant,
  input  logic [7:0][63:0] bank_read_data,
  input  logic             align_valid,
  input  logic [7:0]       align_first,
  input  logic [2:0]       align_shift,
  input  logic             template_load,
  input  logic [127:0]     template_data,
  output logic             row_valid,
  output logic [127:0]     row_data
);

  logic [7:0]       capture_enable;
  logic [7:0][63:0] capture;
  logic             order_valid;
  logic [7:0]       order_first;
  logic [7:0]       order_shift;
  logic [2:0][63:0] words;
  logic [23:0][7:0] concatenation;
  logic [15:0][7:0] aligned;
  logic             row_enable;
  logic             row_clk;

  // Bank read into the capture registers
  always_ff @(posedge clk)
    capture_enable <= read_grant;

  for (genvar b = 0; b < 8; b++) begin : g_capture
    logic        capture_clk;
    logic [63:0] word;

    hrc_clock_gate u_gate (
      .clk(clk),
      .enable(capture_enable[b]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk)
      word <= bank_read_data[b];

    assign capture[b] = word;
  end

  // Wait for the row's last word
  always_ff @(posedge clk) begin
    if (!rst_n)
      order_valid <= 1'b0;
    else
      order_valid <= align_valid;
  end

  always_ff @(posedge clk) begin
    order_first <= align_first;
    order_shift <= align_valid ? 8'd1 << align_shift : 8'd0;
  end

  // Word order and byte shift
  // Both selects are one-hot AND-OR trees, which map onto wide AO cells. The shift select is zero
  // outside an aligned row, so the template data can be ORed in with no extra mux.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      words[k] = '0;
      for (int b = 0; b < 8; b++)
        words[k] = words[k] | ({64{order_first[b]}} & capture[(b + k) % 8]);
    end
  end

  assign concatenation = words;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      aligned[c] = '0;
      for (int s = 0; s < 8; s++)
        aligned[c] = aligned[c] | ({8{order_shift[s]}} & concatenation[s + c]);
    end
  end

  // Row register
  always_ff @(posedge clk) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= order_valid;
  end

  assign row_enable = order_valid | template_load;

  hrc_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_enable),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk)
    row_data <= aligned | ({128{template_load}} & template_data);

  always_ff @(posedge clk)
    if (rst_n)
      row_or_template: assert (!(order_valid && template_load));

endmodule
