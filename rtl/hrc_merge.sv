// Result merge.
// Each partition has a four-entry queue that is reserved at issue, which is also its credit, and
// the issue stage has its own queue of LATE and OUT_OF_RANGE results. Complete results leave
// through one output register in round-robin order over the five queues, and discarded ones are
// dropped at the head of their queue.
module hrc_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       reserve,
  input  logic [8:0]       head_tag,
  input  logic [4:0]       head_class,
  output logic [3:0]       credit,

  input  logic             late_valid,
  input  logic             late_out_of_range,
  output logic             late_space,
  input  logic             discard_all,

  input  logic [3:0]       score_valid,
  input  logic [3:0][34:0] score_data,

  output logic             result_valid,
  input  logic             result_ready,
  output logic [hrc_pkg::RESULT_BITS-1:0] result_data
);

  localparam int LATE_DEPTH = 4;

  logic [3:0]       score_valid_port;
  logic [3:0][34:0] score_data_port;
  logic [3:0]       queue_pop;
  logic [3:0]       queue_ready;
  logic [3:0][8:0]  queue_tag;
  logic [3:0][4:0]  queue_class;
  logic [3:0][34:0] queue_score;

  logic [LATE_DEPTH-1:0]      late_entry_out_of_range;
  logic [LATE_DEPTH-1:0][8:0] late_entry_tag;
  logic [LATE_DEPTH-1:0][4:0] late_entry_class;
  logic [LATE_DEPTH-1:0]      late_entry_discarded;
  logic [1:0]                 late_head;
  logic [1:0]                 late_tail;
  logic [2:0]                 late_count;
  logic                       late_present;
  logic                       late_ready;
  logic                       late_leave;

  logic [4:0]  source_ready;
  logic [4:0]  pointer;
  logic [4:0]  pick;
  logic        output_free;
  logic        output_load;
  logic [63:0] merged;

  // Score port registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      score_valid_port <= '0;
    else
      score_valid_port <= score_valid;
  end

  always_ff @(posedge clk)
    score_data_port <= score_data;

  // Partition queues
  for (genvar p = 0; p < 4; p++) begin : g_queue
    hrc_score_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .reserve(reserve[p]),
      .reserve_tag(head_tag),
      .reserve_class(head_class),
      .discard_all(discard_all),
      .score_valid(score_valid_port[p]),
      .score_data(score_data_port[p]),
      .pop(queue_pop[p]),
      .credit(credit[p]),
      .head_ready(queue_ready[p]),
      .head_tag(queue_tag[p]),
      .head_class(queue_class[p]),
      .head_score(queue_score[p])
    );
  end

  // Issue result queue
  assign late_space = (late_count != 3'(LATE_DEPTH));
  assign late_present = (late_count != 3'd0);
  assign late_ready = late_present & ~late_entry_discarded[late_head];
  assign late_leave = (late_present & late_entry_discarded[late_head]) | pick[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_head <= '0;
      late_tail <= '0;
      late_count <= '0;
    end else begin
      if (late_valid)
        late_tail <= late_tail + 2'd1;
      if (late_leave)
        late_head <= late_head + 2'd1;
      late_count <= late_count + {2'd0, late_valid} - {2'd0, late_leave};
    end
  end

  always_ff @(posedge clk)
    if (late_valid) begin
      late_entry_out_of_range[late_tail] <= late_out_of_range;
      late_entry_tag[late_tail] <= head_tag;
      late_entry_class[late_tail] <= head_class;
    end

  always_ff @(posedge clk)
    for (int i = 0; i < LATE_DEPTH; i++)
      if (late_valid && late_tail == i[1:0])
        late_entry_discarded[i] <= discard_all;
      else if (discard_all)
        late_entry_discarded[i] <= 1'b1;

  // Round robin over the five queues
  assign source_ready = {late_ready, queue_ready};
  assign output_free = ~result_valid | result_ready;

  hrc_round_robin #(.WIDTH(5)) u_pick (
    .request(source_ready & {5{output_free}}),
    .pointer(pointer),
    .grant(pick)
  );

  assign queue_pop = pick[3:0];
  assign output_load = (pick != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer <= 5'b00001;
    else if (output_load)
      pointer <= {pick[3:0], pick[4]};
  end

  // Result record
  always_comb begin
    merged = '0;
    if (pick[4]) begin
      merged[63:61] = late_entry_out_of_range[late_head] ? hrc_pkg::STATUS_OUT_OF_RANGE : hrc_pkg::STATUS_LATE;
      merged[60:52] = late_entry_tag[late_head];
      merged[51:47] = late_entry_class[late_head];
    end
    for (int p = 0; p < 4; p++)
      if (pick[p]) begin
        merged[60:52] = queue_tag[p];
        merged[51:47] = queue_class[p];
        merged[44:43] = 2'(p);
        if (queue_score[p][34])
          merged[63:61] = hrc_pkg::STATUS_FLAT;
        else begin
          merged[63:61] = hrc_pkg::STATUS_MATCHED;
          merged[46] = queue_score[p][33];
          merged[45] = queue_score[p][32];
          merged[31:0] = queue_score[p][31:0];
        end
      end
  end

  // Output register
  // A result still held here belongs to a clip inside the core, so a discard drops it as well.
  // The result FIFO holds ready low through its reset handshake, and the result would otherwise
  // leave after the fabric reset.
  always_ff @(posedge clk) begin
    if (!rst_n || discard_all)
      result_valid <= 1'b0;
    else if (output_free)
      result_valid <= output_load;
  end

  // Only the bits that a result can set are registered (hrc_pkg::result_pack).
  always_ff @(posedge clk)
    if (output_load)
      result_data <= hrc_pkg::result_pack(merged);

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

  // Queue bound and one pick
  always_ff @(posedge clk)
    if (rst_n && checks_on) begin
      late_overflow: assert (!late_valid || late_count != 3'(LATE_DEPTH));
      pick_one_hot: assert ((pick & (pick - 5'd1)) == 5'd0);
      result_unused_zero: assert (!output_load || (merged[63] == 1'b0 && merged[42:32] == 11'd0));
    end

endmodule
