// Row aligner of one slot.
// Rows alternate between an even and an odd first bank, so we keep a register pair per parity and
// the two open rows never share one. A granted word is captured one cycle after its grant in its
// row's pair: the middle word in a register of its own, and the first and third words together in
// the other, the first giving the bytes from the shift up and the third those below. When the row's
// last word is in, its pair is shifted into the row register, which drives the partition's row bus
// and also takes the data of a broadcast template write.
module hrc_row_aligner (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           read_grant,
  input  logic [7:0]           open_first,
  input  logic [2:0]           window_shift,
  input  logic [7:0][63:0]     bank_read_data,
  input  logic                 align_valid,
  input  logic                 align_odd,
  input  logic [2:0]           align_shift,
  input  logic                 template_load,
  input  logic [127:0]         template_data,
  output logic                 row_valid,
  output logic [127:0]         row_data
);

  logic [7:0]       capture_grant;
  logic [7:0]       grant_first;
  logic [2:0][7:0]  capture_word;
  logic [7:0]       upper_byte;
  logic [1:0][63:0] outer;
  logic [1:0][63:0] middle;
  logic             order_valid;
  logic [7:0]       order_odd;
  logic [7:0]       order_shift;
  logic [63:0]      outer_word;
  logic [63:0]      middle_word;
  logic [23:0][7:0] concatenation;
  logic [15:0][7:0] aligned;
  logic             row_enable;
  logic             row_clk;

  function automatic logic [7:0] rotate(input logic [7:0] value, input int amount);
    rotate = (value << amount) | (value >> (8 - amount));
  endfunction

  // Check guard
  // From a random start the reset chain can give a short false pulse before the real reset, so the
  // checks wait for four reset edges in a row. These flops alone have a start value, and only the
  // checks read them, so synthesis removes them.
  logic [2:0] reset_history = '0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], !rst_n};
    checks_on <= checks_on | (&reset_history & !rst_n);
  end

  // Bank read into the capture registers
  // The grant is registered as it comes from the arbiters, and its word in the row is worked out
  // here in the read cycle. The open rows have moved on by three banks if a row completed with the
  // grant, which align_valid tells.
  always_ff @(posedge clk)
    capture_grant <= read_grant;

  assign grant_first = align_valid ? rotate(open_first, 5) : open_first;
  assign capture_word[0] = capture_grant & (grant_first | rotate(grant_first, 3));
  assign capture_word[1] = capture_grant & (rotate(grant_first, 1) | rotate(grant_first, 4));
  assign capture_word[2] = capture_grant & rotate(grant_first, 2);

  // The window's shift holds from its first grant to its last capture, because a slot loads a new
  // window no sooner than the cycle after its last row completes.
  always_comb begin
    for (int j = 0; j < 8; j++)
      upper_byte[j] = (3'(j) >= window_shift);
  end

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic [7:0]  middle_select;
    logic [63:0] middle_in;
    logic        middle_clk;
    logic [63:0] middle_held;

    // First and third words, byte by byte
    for (genvar j = 0; j < 8; j++) begin : g_byte
      logic [7:0] outer_select;
      logic [7:0] byte_in;
      logic       byte_clk;
      logic [7:0] byte_held;

      always_comb begin
        outer_select = '0;
        byte_in = '0;
        for (int b = p; b < 8; b += 2) begin
          outer_select[b] = upper_byte[j] ? capture_word[0][b] : capture_word[2][b];
          byte_in = byte_in | ({8{outer_select[b]}} & bank_read_data[b][8*j +: 8]);
        end
      end

      hrc_clock_gate u_gate (
        .clk(clk),
        .enable(|outer_select),
        .test_enable(scan_en),
        .gated_clk(byte_clk)
      );

      always_ff @(posedge byte_clk)
        byte_held <= byte_in;

      assign outer[p][8*j +: 8] = byte_held;

      always_ff @(posedge clk)
        if (rst_n && checks_on)
          one_outer_source: assert ((outer_select & (outer_select - 8'd1)) == 8'd0);
    end

    // Middle word, from the banks of the other parity
    always_comb begin
      middle_select = '0;
      middle_in = '0;
      for (int b = 1 - p; b < 8; b += 2) begin
        middle_select[b] = capture_word[1][b];
        middle_in = middle_in | ({64{middle_select[b]}} & bank_read_data[b]);
      end
    end

    hrc_clock_gate u_middle_gate (
      .clk(clk),
      .enable(|middle_select),
      .test_enable(scan_en),
      .gated_clk(middle_clk)
    );

    always_ff @(posedge middle_clk)
      middle_held <= middle_in;

    assign middle[p] = middle_held;

    always_ff @(posedge clk)
      if (rst_n && checks_on)
        one_middle_source: assert ((middle_select & (middle_select - 8'd1)) == 8'd0);
  end

  // Wait for the row's last word
  always_ff @(posedge clk) begin
    if (!rst_n)
      order_valid <= 1'b0;
    else
      order_valid <= align_valid;
  end

  // The parity select is kept in one copy per byte lane, so that each copy sits beside its
  // registers instead of reaching all of them through a long buffer chain.
  always_ff @(posedge clk) begin
    order_odd <= {8{align_odd}};
    order_shift <= align_valid ? 8'd1 << align_shift : 8'd0;
  end

  // Parity and byte shift
  // The shift select is zero outside an aligned row, so the template data can be ORed in with no
  // extra mux.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      outer_word[8*j +: 8] = order_odd[j] ? outer[1][8*j +: 8] : outer[0][8*j +: 8];
      middle_word[8*j +: 8] = order_odd[j] ? middle[1][8*j +: 8] : middle[0][8*j +: 8];
    end
  end

  assign concatenation = {outer_word, middle_word, outer_word};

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

  // Row or template, one word per bank
  always_ff @(posedge clk)
    if (rst_n && checks_on) begin
      row_or_template: assert (!(order_valid && template_load));
      one_word_per_bank: assert ((capture_word[0] & capture_word[1]) == 8'd0
                                 && (capture_word[0] & capture_word[2]) == 8'd0
                                 && (capture_word[1] & capture_word[2]) == 8'd0);
    end

endmodule
