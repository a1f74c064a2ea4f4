// Scales a window's two dot products by the reciprocal deviation and classifies them.
// A four-stage front end forms V = 256*S2 - S1^2, tests the flat floor, normalizes V into
// [2^30, 2^32) by an even shift and looks up a seed for 1/sqrt. The core then runs a fixed
// schedule of sixteen steps on one shared 33 x 16 multiplier (operand registers, a carry-save
// register, then the add, which also picks the next operands): two Newton steps of three
// products each and the two scalings, followed by saturation and the threshold compare. The
// schedule is as long as the shortest window, so the front end never hands over a window while
// the core is busy.
module hrc_normalizer (
  input  logic clk,
  input  logic reset,
  input  logic window_done,
  input  logic [23:0] dot_nominal,
  input  logic [23:0] dot_failure,
  input  logic [15:0] sum_pixels,
  input  logic [23:0] sum_squares,
  input  logic [15:0] thr_nominal,
  input  logic [15:0] thr_failure,
  output logic score_valid,
  output logic [34:0] score_data
);

  // Seed for 1/sqrt from the top five bits of the normalized variance
  function automatic logic [15:0] seed_of(logic [4:0] index);
    case (index)
      5'd8: return 16'd63579;
      5'd9: return 16'd60140;
      5'd10: return 16'd57205;
      5'd11: return 16'd54661;
      5'd12: return 16'd52429;
      5'd13: return 16'd50450;
      5'd14: return 16'd48679;
      5'd15: return 16'd47082;
      5'd16: return 16'd45633;
      5'd17: return 16'd44310;
      5'd18: return 16'd43096;
      5'd19: return 16'd41977;
      5'd20: return 16'd40940;
      5'd21: return 16'd39977;
      5'd22: return 16'd39078;
      5'd23: return 16'd38238;
      5'd24: return 16'd37449;
      5'd25: return 16'd36708;
      5'd26: return 16'd36008;
      5'd27: return 16'd35347;
      5'd28: return 16'd34722;
      5'd29: return 16'd34128;
      5'd30: return 16'd33564;
      5'd31: return 16'd33027;
      default: return 16'd0;
    endcase
  endfunction

  // Score = value >>> (22 - shift), saturated to Q1.15; bits 14:0 never reach the score
  function automatic logic [15:0] saturate(logic [39:15] value, logic [2:0] shift);
    logic [24:0] scaled;
    scaled = $signed(value) >>> (3'd7 - shift);
    if (scaled[24:15] == '0 || scaled[24:15] == '1)
      return scaled[15:0];
    return scaled[24] ? 16'h8000 : 16'h7fff;
  endfunction

  // Dot products, held until the core scales them
  logic [23:0] held_nominal;
  logic [23:0] held_failure;

  always_ff @(posedge clk)
    if (window_done) begin
      held_nominal <= dot_nominal;
      held_failure <= dot_failure;
    end

  // Front stage 1: S1 squared in carry-save form
  logic [15:0][31:0] square_rows;
  logic [31:0] square_sum;
  logic [31:1] square_carry;

  for (genvar j = 0; j < 15; j++) begin : g_square_row
    assign square_rows[j] = 32'({sum_pixels[15:j+1], 2'b01} & {(17-j){sum_pixels[j]}}) << (2 * j);
  end
  assign square_rows[15] = 32'(sum_pixels[15]) << 30;

  hrc_csa_tree #(
    .ROWS(16),
    .WIDTH(32)
  ) u_square_tree (
    .rows(square_rows),
    .sum(square_sum),
    .carry(square_carry)
  );

  // Sum bit 1 and carry bits 7:1, 9 and 31 stay zero and are not registered
  logic [3:0] front_valid;
  logic [31:2] front_square_sum;
  logic front_square_sum_low;
  logic [30:10] front_square_carry;
  logic front_square_carry_low;
  logic [23:0] front_sum_squares;

  always_ff @(posedge clk)
    if (window_done) begin
      front_square_sum <= square_sum[31:2];
      front_square_sum_low <= square_sum[0];
      front_square_carry <= square_carry[30:10];
      front_square_carry_low <= square_carry[8];
      front_sum_squares <= sum_squares;
    end

  assert property (@(posedge clk) (|{square_sum[1], square_carry[7:1], square_carry[9], square_carry[31]}) !== 1'b1);

  always_ff @(posedge clk)
    if (reset)
      front_valid <= '0;
    else
      front_valid <= {front_valid[2:0], window_done};

  // Front stage 2: variance, exact in 32 bits because 0 <= V < 2^32
  logic [31:0] variance;

  always_ff @(posedge clk)
    if (front_valid[0])
      variance <= {front_sum_squares, 8'd0} - {front_square_sum, 1'b0, front_square_sum_low} - {1'b0, front_square_carry, 1'b0, front_square_carry_low, 8'd0};

  // Front stage 3: flat floor and even normalization shift
  logic [2:0] pair_shift;
  logic [31:0] shifted_variance;

  always_comb begin
    pair_shift = 3'd7;
    for (int pair = 9; pair < 16; pair++)
      if (variance[2*pair +: 2] != 2'b00)
        pair_shift = 3'(15 - pair);
  end

  assign shifted_variance = variance << (2 * pair_shift);

  logic front_flat;
  logic [2:0] front_shift;
  logic [31:0] normalized;

  always_ff @(posedge clk)
    if (front_valid[1]) begin
      front_flat <= variance < hrc_pkg::FLAT_FLOOR;
      front_shift <= pair_shift;
      normalized <= shifted_variance;
    end

  // Front stage 4: the seed, loaded into the operand registers for step 0 below
  logic [15:0] seed;
  logic [15:0] root;

  assign seed = seed_of(normalized[31:27]);

  // Core schedule, one flop a step
  logic start;
  logic running;
  logic [15:1] phase;
  logic [15:0] at_step;

  assign start = front_valid[3];
  assign at_step = {phase, start};
  assign running = |phase;

  always_ff @(posedge clk)
    if (reset)
      phase <= '0;
    else
      phase <= at_step[14:0];

  // Multiplier stage 1: sixteen rows of x[31:0], and the sign of x as -(y << 32)
  logic [32:0] operand_x;
  logic [15:0] operand_y;
  logic [16:0][47:0] product_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] product_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:1] product_carry;

  for (genvar j = 0; j < 16; j++) begin : g_product_row
    if (j == 0) begin : g_low
      assign product_rows[j] = 48'({operand_x[32], operand_x[31:0] & {32{operand_y[0]}}});
    end else begin : g_high
      assign product_rows[j] = 48'(operand_x[31:0] & {32{operand_y[j]}}) << j;
    end
  end
  assign product_rows[16] = {~operand_y & {16{operand_x[32]}}, 32'd0};

  hrc_csa_tree #(
    .ROWS(17),
    .WIDTH(48)
  ) u_product_tree (
    .rows(product_rows),
    .sum(product_sum),
    .carry(product_carry)
  );

  // Sum bits 6:0 never carry into the bits we use, because carry bits 6:1 stay zero
  logic [47:7] stage_sum;
  logic [47:7] stage_carry;

  always_ff @(posedge clk) begin
    stage_sum <= product_sum[47:7];
    stage_carry <= product_carry[47:7];
  end

  assert property (@(posedge clk) (|product_carry[6:1]) !== 1'b1);

  // Multiplier stage 2: carry-propagate add
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic low_carry;
  logic [17:0] newton_factor;
  logic [39:15] product;

  assign total = {stage_sum[39:7], 7'd0} + {stage_carry[39:7], 7'd0};

  // h = 3*2^16 - (Vn*t >> 30), formed from the carry-save halves with the carry out of bit 29
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] low_total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign {low_carry, low_total} = {1'b0, stage_sum[29:7], 7'd0} + {1'b0, stage_carry[29:7], 7'd0};
  assign newton_factor = 18'h30000 - stage_sum[47:30] - stage_carry[47:30] - 18'(low_carry);

  always_ff @(posedge clk)
    product <= total[39:15];

  // Operands of the next step, chosen while the previous product is added
  // Step 0: y0*y0, 2 and 8: Vn*t, 4 and 10: h*y, 6: y1*y1, 12: Dn*y2, 13: Df*y2
  always_ff @(posedge clk) begin
    operand_x <= '0;
    operand_y <= '0;
    if (front_valid[2]) begin
      operand_x <= 33'(seed);
      operand_y <= seed;
    end
    if (at_step[1] || at_step[7]) begin
      operand_x <= 33'(normalized);
      operand_y <= total[31:16];
    end
    if (at_step[3] || at_step[9]) begin
      operand_x <= 33'(newton_factor);
      operand_y <= root;
    end
    if (at_step[5]) begin
      operand_x <= 33'(total[32:17]);
      operand_y <= total[32:17];
    end
    if (at_step[11]) begin
      operand_x <= 33'($signed(held_nominal));
      operand_y <= total[32:17];
    end
    if (at_step[12]) begin
      operand_x <= 33'($signed(held_failure));
      operand_y <= root;
    end
  end

  // Current estimate of 1/sqrt(Vn)
  always_ff @(posedge clk)
    if (front_valid[2])
      root <= seed;
    else if (at_step[5] || at_step[11])
      root <= total[32:17];

  // Saturation and compare
  // The core keeps its own shift and flat flag, because the front end loads the next window's
  // before step 14.
  logic flat;
  logic [2:0] shift;

  always_ff @(posedge clk)
    if (start) begin
      flat <= front_flat;
      shift <= front_shift;
    end

  logic [15:0] score_nominal;
  logic [15:0] score_failure;

  always_ff @(posedge clk)
    if (at_step[14])
      score_nominal <= saturate(product, shift);

  assign score_failure = saturate(product, shift);

  always_ff @(posedge clk)
    if (reset)
      score_valid <= 1'b0;
    else
      score_valid <= at_step[15];

  always_ff @(posedge clk)
    if (at_step[15]) begin
      if (flat)
        score_data <= {1'b1, 34'd0};
      else
        score_data <= {1'b0, $signed(score_failure) >= $signed(thr_failure), $signed(score_nominal) >= $signed(thr_nominal), score_nominal, score_failure};
    end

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

  // One window at a time in the core
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || checks_on !== 1'b1) !(start && running));

endmodule
