// Issue queue and issue stage.
// Mapped clips wait in order in an eight-entry queue behind a head register. The head is checked
// every cycle against the writer's swath and line counts: it is dropped, returned LATE or
// OUT_OF_RANGE, held, or issued to the lowest free slot whose partition has a merge credit and is
// in service.
// Row offsets are added when a clip enters the head, so the check itself is plain compares.
module hrc_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clip_valid,
  output logic        clip_ready,
  input  logic [8:0]  clip_tag,
  input  logic [4:0]  clip_class,
  input  logic [15:0] clip_swath,
  input  logic [7:0]  clip_col,
  input  logic [15:0] clip_row,
  input  logic        clip_out_of_range,
  input  logic [15:0] clip_thr_nominal,
  input  logic [15:0] clip_thr_failure,
  input  logic        flush_mark,
  input  logic        flush_hold,
  input  logic        discard_all,
  input  logic [3:0]  match_disable,
  input  logic        template_hold,
  output logic        queue_busy,

  input  logic [15:0] wr_swath,
  input  logic [15:0] wr_swath_previous,
  input  logic [16:0] lines_cur,
  input  logic [16:0] prev_lines,
  input  logic [17:0] span_from_previous,
  input  logic [4:0]  start_current,
  input  logic [4:0]  start_previous,
  input  logic [2:0]  start_bank_current,
  input  logic [2:0]  start_bank_previous,

  input  logic [3:0]  slot_busy,
  input  logic [3:0]  credit,
  input  logic        late_space,

  output logic [3:0]  issue_valid,
  output logic [4:0]  issue_line,
  output logic [2:0]  issue_bank,
  output logic [4:0]  issue_word,
  output logic [2:0]  issue_shift,
  output logic [8:0]  issue_tag,
  output logic [4:0]  issue_class,
  output logic [15:0] issue_thr_nominal,
  output logic [15:0] issue_thr_failure,

  output logic        late_valid,
  output logic        late_out_of_range
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 9 + 5 + 16 + 8 + 16 + 1 + 16 + 16;

  // Queue storage
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [DEPTH-1:0]                 entry_flushed;
  logic [DEPTH-1:0]                 entry_discarded;
  logic [2:0]                       write_pointer;
  logic [DEPTH-1:0]                 read_select;
  logic [3:0]                       count;
  logic                             push;
  logic                             pull;

  // Head register
  logic        head_clk;
  logic        head_valid;
  logic [8:0]  head_tag;
  logic [4:0]  head_class;
  logic [15:0] head_swath;
  logic [7:0]  head_col;
  logic [4:0]  head_row_low;
  logic        head_out_of_range;
  logic [15:0] head_thr_nominal;
  logic [15:0] head_thr_failure;
  logic        head_flushed;
  logic        head_discarded;
  logic [16:0] head_row_plus_16;
  logic [16:0] head_row_plus_28;
  logic [2:0]  head_row_bank;

  logic [ENTRY_BITS-1:0] next_entry;
  logic [8:0]  next_tag;
  logic [4:0]  next_class;
  logic [15:0] next_swath;
  logic [7:0]  next_col;
  logic [15:0] next_row;
  logic        next_out_of_range;
  logic [15:0] next_thr_nominal;
  logic [15:0] next_thr_failure;

  // Decision
  logic signed [15:0] distance;
  logic        swath_current;
  logic        swath_previous;
  logic        swath_future;
  logic        current_wait;
  logic        current_late;
  logic        previous_late;
  logic        drop;
  logic        respond;
  logic        ready;
  logic [3:0]  free;
  logic [3:0]  lowest_free;
  logic        issue_go;
  logic        late_go;
  logic        pop;

  // Queue
  assign clip_ready = rst_n & (count != DEPTH[3:0]);
  assign push = clip_valid & clip_ready;
  assign pull = (count != 4'd0) & (~head_valid | pop);
  assign queue_busy = head_valid | (count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= 8'd1;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pull)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      count <= count + {3'd0, push} - {3'd0, pull};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    hrc_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == i),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= {clip_tag, clip_class, clip_swath, clip_col, clip_row, clip_out_of_range,
                 clip_thr_nominal, clip_thr_failure};

    assign entry[i] = stored;
  end

  // A clip that enters together with a mark pulse was already in the core when it was raised.
  always_ff @(posedge clk)
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_pointer == i[2:0]) begin
        entry_flushed[i] <= flush_mark;
        entry_discarded[i] <= discard_all;
      end else begin
        if (flush_mark)
          entry_flushed[i] <= 1'b1;
        if (discard_all)
          entry_discarded[i] <= 1'b1;
      end
    end

  // Head load
  // The read pointer is one-hot, so the entry select is an AND-OR tree.
  always_comb begin
    next_entry = '0;
    for (int i = 0; i < DEPTH; i++)
      next_entry = next_entry | ({ENTRY_BITS{read_select[i]}} & entry[i]);
  end

  assign {next_tag, next_class, next_swath, next_col, next_row, next_out_of_range,
          next_thr_nominal, next_thr_failure} = next_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else if (pull)
      head_valid <= 1'b1;
    else if (pop)
      head_valid <= 1'b0;
  end

  hrc_clock_gate u_head_gate (
    .clk(clk),
    .enable(pull),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_tag <= next_tag;
    head_class <= next_class;
    head_swath <= next_swath;
    head_col <= next_col;
    head_row_low <= next_row[4:0];
    head_out_of_range <= next_out_of_range;
    head_thr_nominal <= next_thr_nominal;
    head_thr_failure <= next_thr_failure;
    head_row_plus_16 <= {1'b0, next_row} + 17'd16;
    head_row_plus_28 <= {1'b0, next_row} + 17'd28;
    head_row_bank <= {next_row[1:0], 1'b0} + next_row[2:0] + next_col[5:3];
  end

  always_ff @(posedge clk) begin
    if (pull) begin
      head_flushed <= ((entry_flushed & read_select) != '0) | flush_mark;
      head_discarded <= ((entry_discarded & read_select) != '0) | discard_all;
    end else begin
      if (flush_mark)
        head_flushed <= 1'b1;
      if (discard_all)
        head_discarded <= 1'b1;
    end
  end

  // Swath distance
  assign distance = head_swath - wr_swath;
  assign swath_current = (head_swath == wr_swath);
  assign swath_previous = (head_swath == wr_swath_previous);
  assign swath_future = (distance > 16'sd0);

  // Line checks
  assign current_wait = (lines_cur < head_row_plus_16);
  assign current_late = (lines_cur > head_row_plus_28);
  assign previous_late = (head_row_plus_16 > prev_lines) | (span_from_previous > {1'b0, head_row_plus_28});

  // Verdict in priority order
  always_comb begin
    drop = 1'b0;
    respond = 1'b0;
    ready = 1'b0;
    if (head_discarded)
      drop = 1'b1;
    else if (head_out_of_range || head_flushed || flush_hold)
      respond = 1'b1;
    else if (swath_current) begin
      respond = ~current_wait & current_late;
      ready = ~current_wait & ~current_late;
    end else if (swath_previous) begin
      respond = previous_late;
      ready = ~previous_late;
    end else
      respond = ~swath_future;
  end

  // Slot choice
  assign free = ~slot_busy & credit & ~match_disable;
  assign lowest_free = free & ~(free - 4'd1);

  assign issue_go = head_valid & ready & ~template_hold & (free != 4'd0);
  assign late_go = head_valid & respond & late_space;
  assign pop = head_valid & (drop | late_go | issue_go);

  assign issue_valid = issue_go ? lowest_free : 4'd0;
  assign issue_line = (swath_current ? start_current : start_previous) + head_row_low;
  assign issue_bank = (swath_current ? start_bank_current : start_bank_previous) + head_row_bank;
  assign issue_word = head_col[7:3];
  assign issue_shift = head_col[2:0];
  assign issue_tag = head_tag;
  assign issue_class = head_class;
  assign issue_thr_nominal = head_thr_nominal;
  assign issue_thr_failure = head_thr_failure;

  assign late_valid = late_go;
  assign late_out_of_range = head_out_of_range;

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

  // Queue bound and column range
  always_ff @(posedge clk)
    if (rst_n && checks_on) begin
      queue_count: assert (count <= DEPTH[3:0]);
      issue_in_range: assert (!issue_go || head_col <= 8'd240);
    end

endmodule
