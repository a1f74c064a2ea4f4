// Sixteen int8 products of a pixel row against a template row, summed in carry-save form.
// Pixels enter unsigned, and we invert bit 7, which makes them p - 128. Each product becomes
// eight Baugh-Wooley rows of non-negative bits, which need no sign extension in the trees, and
// the constant they leave out (2^8 - 2^15 per product) is added once per window by the
// accumulator. Pairs of products are reduced in the first stage and the sixteen pair rows in the
// second, which leaves the row's dot product as a sum and a carry row.
module hrc_product_array (
  input  logic clk,
  input  logic load_pixels,
  input  logic [127:0] pixels,
  input  logic [127:0] template_row,
  output logic [19:0] sum,
  output logic [19:0] carry
);

  // Product input registers
  logic [127:0] offset_pixels;
  logic [127:0] weights;

  always_ff @(posedge clk) begin
    if (load_pixels) begin
      for (int column = 0; column < 16; column++)
        offset_pixels[8*column +: 8] <= {~pixels[8*column+7], pixels[8*column +: 7]};
    end
    weights <= template_row;
  end

  // Stage 1: partial products, two products per tree
  logic [7:0][16:0] pair_sum;
  logic [7:0][16:1] pair_carry;

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    logic [15:0][16:0] rows;

    for (genvar half = 0; half < 2; half++) begin : g_product
      logic [7:0] a;
      logic [7:0] b;

      assign a = offset_pixels[8*(2*pair+half) +: 8];
      assign b = weights[8*(2*pair+half) +: 8];

      for (genvar j = 0; j < 7; j++) begin : g_row
        assign rows[8*half+j] = 17'({~(a[7] & b[j]), a[6:0] & {7{b[j]}}}) << j;
      end
      assign rows[8*half+7] = 17'({a[7] & b[7], ~(a[6:0] & {7{b[7]}})}) << 7;
    end

    hrc_csa_tree #(
      .ROWS(16),
      .WIDTH(17)
    ) u_tree (
      .rows(rows),
      .sum(pair_sum[pair]),
      .carry(pair_carry[pair])
    );
  end

  // Sum bit 16 and carry bits 3:1 of every pair tree stay zero and are not registered
  logic [7:0][15:0] stage1_sum;
  logic [7:0][16:4] stage1_carry;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 8; pair++) begin
      stage1_sum[pair] <= pair_sum[pair][15:0];
      stage1_carry[pair] <= pair_carry[pair][16:4];
    end
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_zero_bits
    assert property (@(posedge clk) (|{pair_sum[pair][16], pair_carry[pair][3:1]}) !== 1'b1);
  end

  // Stage 2: the sixteen pair rows
  logic [15:0][19:0] pair_rows;
  logic [19:0] row_sum;
  logic [19:1] row_carry;

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair_rows
    assign pair_rows[2*pair] = 20'(stage1_sum[pair]);
    assign pair_rows[2*pair+1] = 20'({stage1_carry[pair], 4'd0});
  end

  hrc_csa_tree #(
    .ROWS(16),
    .WIDTH(20)
  ) u_row_tree (
    .rows(pair_rows),
    .sum(row_sum),
    .carry(row_carry)
  );

  logic [19:3] stage2_carry;

  always_ff @(posedge clk) begin
    sum <= row_sum;
    stage2_carry <= row_carry[19:3];
  end

  assert property (@(posedge clk) (|row_carry[2:1]) !== 1'b1);

  assign carry = {stage2_carry, 3'd0};

endmodule
