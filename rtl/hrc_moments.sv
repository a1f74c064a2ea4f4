// Window moments: S1 = sum of pixels and S2 = sum of squared pixels, on raw unsigned pixels.
// The squares use the squarer expansion p^2 = sum p_j 4^j + sum_{i>j} p_i p_j 2^(i+j+1), eight
// rows per pixel, reduced like the product arrays so that both sums line up with the dot products.
module hrc_moments (
  input  logic clk,
  input  logic load_pixels,
  input  logic [127:0] pixels,
  input  logic accumulate,
  input  logic first,
  output logic [15:0] sum_pixels,
  output logic [23:0] sum_squares
);

  // Input register
  logic [127:0] row;

  always_ff @(posedge clk)
    if (load_pixels)
      row <= pixels;

  // Stage 1: squares, two pixels per tree
  logic [7:0][16:0] pair_sum;
  logic [7:0][16:1] pair_carry;

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    logic [15:0][16:0] rows;

    for (genvar half = 0; half < 2; half++) begin : g_pixel
      logic [7:0] p;

      assign p = row[8*(2*pair+half) +: 8];

      for (genvar j = 0; j < 7; j++) begin : g_row
        assign rows[8*half+j] = 17'({p[7:j+1], 2'b01} & {(9-j){p[j]}}) << (2 * j);
      end
      assign rows[8*half+7] = 17'(p[7]) << 14;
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

  // Stage 1: pixel sum
  logic [15:0][11:0] pixel_rows;
  logic [11:0] pixel_sum;
  logic [11:1] pixel_carry;

  for (genvar column = 0; column < 16; column++) begin : g_column
    assign pixel_rows[column] = 12'(row[8*column +: 8]);
  end

  hrc_csa_tree #(
    .ROWS(16),
    .WIDTH(12)
  ) u_pixel_tree (
    .rows(pixel_rows),
    .sum(pixel_sum),
    .carry(pixel_carry)
  );

  // Bits that the trees leave at zero are not registered
  logic [7:0][16:0] stage1_sum;
  logic [7:0][16:5] stage1_carry;
  logic [10:0] stage1_pixel_sum;
  logic [11:2] stage1_pixel_carry;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 8; pair++) begin
      stage1_sum[pair] <= pair_sum[pair];
      stage1_carry[pair] <= pair_carry[pair][16:5];
    end
    stage1_pixel_sum <= pixel_sum[10:0];
    stage1_pixel_carry <= pixel_carry[11:2];
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_zero_bits
    assert property (@(posedge clk) (|pair_carry[pair][4:1]) !== 1'b1);
  end
  assert property (@(posedge clk) (|{pixel_sum[11], pixel_carry[1]}) !== 1'b1);

  // Stage 2: the sixteen square rows; the pixel sum is completed here
  logic [15:0][19:0] pair_rows;
  logic [19:0] square_sum;
  logic [19:1] square_carry;

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair_rows
    assign pair_rows[2*pair] = 20'(stage1_sum[pair]);
    assign pair_rows[2*pair+1] = 20'({stage1_carry[pair], 5'd0});
  end

  hrc_csa_tree #(
    .ROWS(16),
    .WIDTH(20)
  ) u_square_tree (
    .rows(pair_rows),
    .sum(square_sum),
    .carry(square_carry)
  );

  logic [19:0] stage2_sum;
  logic [19:3] stage2_carry;
  logic [11:0] stage2_pixels;

  always_ff @(posedge clk) begin
    stage2_sum <= square_sum;
    stage2_carry <= square_carry[19:3];
    stage2_pixels <= 12'(stage1_pixel_sum) + {stage1_pixel_carry, 2'd0};
  end

  assert property (@(posedge clk) (|square_carry[2:1]) !== 1'b1);

  // Accumulators
  hrc_accumulator #(
    .WIDTH(16),
    .INPUT_WIDTH(12)
  ) u_pixel_total (
    .clk(clk),
    .enable(accumulate),
    .first(first),
    .sum(stage2_pixels),
    .carry(12'd0),
    .total(sum_pixels)
  );

  hrc_accumulator #(
    .WIDTH(24),
    .INPUT_WIDTH(20)
  ) u_square_total (
    .clk(clk),
    .enable(accumulate),
    .first(first),
    .sum(stage2_sum),
    .carry({stage2_carry, 3'd0}),
    .total(sum_squares)
  );

endmodule
