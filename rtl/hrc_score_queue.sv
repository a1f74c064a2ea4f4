// Result queue of one partition, reserved at issue and paired with scores in window order
module hrc_score_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reserve,
  input  logic [8:0]  reserve_tag,
  input  logic [4:0]  reserve_class,
  input  logic        discard_all,
  input  logic        score_valid,
  input  logic [34:0] score_data,
  input  logic        pop,
  output logic        credit,
  output logic        head_ready,
  output logic [8:0]  head_tag,
  output logic [4:0]  head_class,
  output logic [34:0] head_score
);

  localparam int DEPTH = hrc_pkg::WINDOWS_PER_PARTITION;

  logic [DEPTH-1:0][8:0]  entry_tag;
  logic [DEPTH-1:0][4:0]  entry_class;
  logic [DEPTH-1:0][34:0] entry_score;
  logic [DEPTH-1:0]       entry_discarded;
  logic [1:0]             head_pointer;
  logic [1:0]             score_pointer;
  logic [1:0]             tail_pointer;
  logic [2:0]             reserved;
  logic [2:0]             scored;
  logic                   head_scored;
  logic                   head_drop;
  logic                   leave;

  assign credit = (reserved != 3'(DEPTH));
  assign head_scored = (scored != 3'd0);
  assign head_drop = head_scored & entry_discarded[head_pointer];
  assign head_ready = head_scored & ~entry_discarded[head_pointer];
  assign leave = head_drop | pop;

  assign head_tag = entry_tag[head_pointer];
  assign head_class = entry_class[head_pointer];
  assign head_score = entry_score[head_pointer];

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      score_pointer <= '0;
      tail_pointer <= '0;
      reserved <= '0;
      scored <= '0;
    end else begin
      if (reserve)
        tail_pointer <= tail_pointer + 2'd1;
      if (score_valid)
        score_pointer <= score_pointer + 2'd1;
      if (leave)
        head_pointer <= head_pointer + 2'd1;
      reserved <= reserved + {2'd0, reserve} - {2'd0, leave};
      scored <= scored + {2'd0, score_valid} - {2'd0, leave};
    end
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        reserve_clk;
    logic        score_clk;
    logic [8:0]  tag;
    logic [4:0]  class_id;
    logic [34:0] score;

    hrc_clock_gate u_reserve_gate (
      .clk(clk),
      .enable(reserve && tail_pointer == i),
      .test_enable(scan_en),
      .gated_clk(reserve_clk)
    );

    hrc_clock_gate u_score_gate (
      .clk(clk),
      .enable(score_valid && score_pointer == i),
      .test_enable(scan_en),
      .gated_clk(score_clk)
    );

    always_ff @(posedge reserve_clk) begin
      tag <= reserve_tag;
      class_id <= reserve_class;
    end

    always_ff @(posedge score_clk)
      score <= score_data;

    assign entry_tag[i] = tag;
    assign entry_class[i] = class_id;
    assign entry_score[i] = score;
  end

  always_ff @(posedge clk)
    for (int i = 0; i < DEPTH; i++)
      if (reserve && tail_pointer == i[1:0])
        entry_discarded[i] <= discard_all;
      else if (discard_all)
        entry_discarded[i] <= 1'b1;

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

  // Reserve, score and pop order
  always_ff @(posedge clk)
    if (rst_n && checks_on) begin
      reserve_overflow: assert (!reserve || reserved != 3'(DEPTH));
      score_without_window: assert (!score_valid || scored < reserved);
      pop_when_ready: assert (!pop || head_ready);
    end

endmodule
