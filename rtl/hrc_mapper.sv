// Affine mapper from the design grid to swath pixels, with the range check.
// One multiplier takes a*x, b*y, c*x and d*y of a clip in four consecutive cycles, starting in the
// cycle the clip is taken. A product is built over three stages, from the coefficient times 6- and
// 5-bit slices of the coordinate, through two 32x11 partial products, to the 56-bit product, and each
// 56-bit sum has a stage of its own. We fold the rounding into the offset, because (offset + 128) << 20
// equals (offset << 20) + 2^27, so the result is a bit slice. A clip is taken only when its entry in
// the four-entry output queue is free.
module hrc_mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        discard,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [8:0]  in_tag,
  input  logic [4:0]  in_class,
  input  logic [15:0] in_swath,
  input  logic [21:0] in_x,
  input  logic [21:0] in_y,

  input  logic [31:0] map_a,
  input  logic [31:0] map_b,
  input  logic [31:0] map_c,
  input  logic [31:0] map_d,
  input  logic [31:0] col_offset,
  input  logic [31:0] row_offset,
  input  logic [15:0] swath_lines,

  output logic [4:0]  thr_class,
  input  logic [15:0] thr_nominal,
  input  logic [15:0] thr_failure,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [8:0]  out_tag,
  output logic [4:0]  out_class,
  output logic [15:0] out_swath,
  output logic [7:0]  out_col,
  output logic [15:0] out_row,
  output logic        out_out_of_range,
  output logic [15:0] out_thr_nominal,
  output logic [15:0] out_thr_failure,

  output logic        empty
);

  typedef struct packed {
    logic [8:0]  tag;
    logic [4:0]  class_id;
    logic [15:0] swath;
  } clip_info_t;

  typedef struct packed {
    clip_info_t  info;
    logic [7:0]  col;
    logic [15:0] row;
    logic        out_of_range;
    logic [15:0] thr_nominal;
    logic [15:0] thr_failure;
  } mapped_t;

  localparam int QUEUE_DEPTH = 4;

  logic clear;
  logic take;
  logic give;

  // Input register and operand sequence
  logic        sequence_active;
  logic [1:0]  sequence_phase;
  logic [21:0] coord_x;
  logic [21:0] coord_y;
  clip_info_t  input_info;

  // Multiplier and sum stages
  logic        operand_valid;
  logic [1:0]  operand_phase;
  logic [31:0] operand_coef;
  logic [21:0] operand_coord;
  logic        slice_valid;
  logic [1:0]  slice_phase;
  logic [37:0] slice_product_0;
  logic [36:0] slice_product_1;
  logic [37:0] slice_product_2;
  logic [36:0] slice_product_3;
  logic        partial_valid;
  logic [1:0]  partial_phase;
  logic [43:0] partial_low;
  logic [43:0] partial_high;
  logic        product_valid;
  logic [1:0]  product_phase;
  logic [55:0] product;
  logic [32:0] col_rounding;
  logic [32:0] row_rounding;
  logic [55:0] offset_term;
  logic [55:0] partial_sum;
  // Only the rounded bits of the full sum are kept, the rest just carry into them
  /* verilator lint_off UNUSEDSIGNAL */
  logic [55:0] pair_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0] col_sum;
  logic [27:0] row_sum;
  logic        sum_valid;
  clip_info_t  sum_info;

  // Range check
  logic [27:0] col_full;
  logic [27:0] row_full;
  logic [17:0] row_limit;
  logic        col_in_range;
  logic        row_in_range;
  mapped_t     mapped;

  // Output queue
  mapped_t     queue [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  credit_count;

  assign clear = !rst_n || discard;
  assign take = in_valid && in_ready;
  assign give = out_valid && out_ready;

  // The first operand goes out with the take, so the sequence holds the other three, and a new clip
  // may be taken in the cycle after the last of them
  assign in_ready = !sequence_active && credit_count != 3'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (clear) begin
      sequence_active <= 1'b0;
      sequence_phase <= '0;
    end else if (take) begin
      sequence_active <= 1'b1;
      sequence_phase <= 2'd1;
    end else if (sequence_active) begin
      sequence_active <= sequence_phase != 2'd3;
      sequence_phase <= sequence_phase + 2'd1;
    end

    if (take) begin
      coord_x <= in_x;
      coord_y <= in_y;
      input_info <= '{tag: in_tag, class_id: in_class, swath: in_swath};
    end
  end

  // Operand select, a x, b y, c x, d y
  always_ff @(posedge clk) begin
    operand_valid <= !clear && (take || sequence_active);
    if (take) begin
      operand_phase <= 2'd0;
      operand_coef <= map_a;
      operand_coord <= in_x;
    end else if (sequence_active) begin
      operand_phase <= sequence_phase;
      unique case (sequence_phase)
        2'd1: operand_coef <= map_b;
        2'd2: operand_coef <= map_c;
        default: operand_coef <= map_d;
      endcase
      operand_coord <= sequence_phase[0] ? coord_y : coord_x;
    end
  end

  // Slice products, signed 32 x unsigned 6 or 5
  always_ff @(posedge clk) begin
    slice_valid <= !clear && operand_valid;
    slice_phase <= operand_phase;
    slice_product_0 <= $signed(operand_coef) * $signed({1'b0, operand_coord[5:0]});
    slice_product_1 <= $signed(operand_coef) * $signed({1'b0, operand_coord[10:6]});
    slice_product_2 <= $signed(operand_coef) * $signed({1'b0, operand_coord[16:11]});
    slice_product_3 <= $signed(operand_coef) * $signed({1'b0, operand_coord[21:17]});
  end

  // Partial products, signed 32 x unsigned 11
  always_ff @(posedge clk) begin
    partial_valid <= !clear && slice_valid;
    partial_phase <= slice_phase;
    partial_low <= {{6{slice_product_0[37]}}, slice_product_0} + {slice_product_1[36], slice_product_1, 6'd0};
    partial_high <= {{6{slice_product_2[37]}}, slice_product_2} + {slice_product_3[36], slice_product_3, 6'd0};
  end

  // Product
  always_ff @(posedge clk) begin
    product_valid <= !clear && partial_valid;
    product_phase <= partial_phase;
    product <= {{12{partial_low[43]}}, partial_low} + {partial_high[43], partial_high, 11'd0};
  end

  // Rounded offsets, settled long before a clip reaches the sums because CONFIG drains the mapper
  always_ff @(posedge clk) begin
    col_rounding <= {col_offset[31], col_offset} + 33'd128;
    row_rounding <= {row_offset[31], row_offset} + 33'd128;
  end

  assign offset_term = product_phase[1] ? {{3{row_rounding[32]}}, row_rounding, 20'd0}
                                        : {{3{col_rounding[32]}}, col_rounding, 20'd0};

  assign pair_sum = partial_sum + product;

  // Sums: the first product of a coordinate adds the offset, the second adds the first
  always_ff @(posedge clk) begin
    sum_valid <= !clear && product_valid && product_phase == 2'd3;
    if (product_valid) begin
      unique case (product_phase)
        2'd0, 2'd2: partial_sum <= product + offset_term;
        2'd1: col_sum <= pair_sum[55:28];
        default: row_sum <= pair_sum[55:28];
      endcase
    end
    if (operand_valid && operand_phase == 2'd3)
      sum_info <= input_info;
  end

  // Range check on the full results
  assign col_full = col_sum;
  assign row_full = row_sum;
  assign row_limit = {2'b00, swath_lines} - 18'd16;
  assign col_in_range = !col_full[27] && col_full <= 28'd240;
  assign row_in_range = !row_full[27] && $signed(row_full) <= $signed({{10{row_limit[17]}}, row_limit});

  assign thr_class = sum_info.class_id;

  always_comb begin
    mapped.info = sum_info;
    mapped.col = col_full[7:0];
    mapped.row = row_full[15:0];
    mapped.out_of_range = !(col_in_range && row_in_range);
    mapped.thr_nominal = thr_nominal;
    mapped.thr_failure = thr_failure;
  end

  // Output queue
  always_ff @(posedge clk) begin
    if (clear) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      credit_count <= '0;
    end else begin
      if (sum_valid)
        queue_tail <= queue_tail + 2'd1;
      if (give)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(sum_valid) - 3'(give);
      credit_count <= credit_count + 3'(take) - 3'(give);
    end

    if (sum_valid)
      queue[queue_tail] <= mapped;
  end

  assign out_valid = queue_count != '0 && !discard;
  assign out_tag = queue[queue_head].info.tag;
  assign out_class = queue[queue_head].info.class_id;
  assign out_swath = queue[queue_head].info.swath;
  assign out_col = queue[queue_head].col;
  assign out_row = queue[queue_head].row;
  assign out_out_of_range = queue[queue_head].out_of_range;
  assign out_thr_nominal = queue[queue_head].thr_nominal;
  assign out_thr_failure = queue[queue_head].thr_failure;

  assign empty = credit_count == '0;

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

  // Queue bounds and operand spacing
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !(sum_valid && queue_count == 3'(QUEUE_DEPTH)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) queue_count <= credit_count);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !(take && sequence_active));

endmodule
