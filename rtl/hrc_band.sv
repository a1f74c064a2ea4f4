// Frame band, issue, gather and merge of the top.
// The writer fills eight two-port banks with a rolling band of 32 lines. Mapped clips queue for
// issue, each issued window is gathered by one of four slots into 16 aligned rows for its partition,
// and the partitions' scores are merged with the issue stage's own results into one result stream.
module hrc_band (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  pix_valid,
  input  logic                  pix_sof,
  input  logic [63:0]           pix_data,

  input  logic                  clip_valid,
  output logic                  clip_ready,
  input  logic [8:0]            clip_tag,
  input  logic [4:0]            clip_class,
  input  logic [15:0]           clip_swath,
  input  logic [7:0]            clip_col,
  input  logic [15:0]           clip_row,
  input  logic                  clip_out_of_range,
  input  logic [15:0]           clip_thr_nominal,
  input  logic [15:0]           clip_thr_failure,
  input  logic                  flush_mark,
  input  logic                  flush_hold,
  input  logic                  discard_all,
  input  logic [3:0]            match_disable,

  input  logic                  tmpl_valid,
  output logic                  tmpl_ready,
  input  logic [9:0]            tmpl_addr,
  input  logic [127:0]          tmpl_data,
  output logic                  busy,

  output logic                  result_valid,
  input  logic                  result_ready,
  output logic [hrc_pkg::RESULT_BITS-1:0] result_data,

  output logic [3:0]            win_desc_valid,
  output logic [3:0][4:0]       win_class,
  output logic [3:0][15:0]      win_thr_nominal,
  output logic [3:0][15:0]      win_thr_failure,
  output logic [3:0]            win_ahead_valid,
  output logic [3:0][3:0]       win_ahead_row,
  output logic [3:0]            win_row_valid,
  output logic [3:0][127:0]     win_row_data,
  output logic [3:0]            win_tmpl_write,
  output logic [3:0][9:0]       win_tmpl_addr,
  input  logic [3:0]            score_valid,
  input  logic [3:0][34:0]      score_data
);

  logic                  band_rst_n;

  logic [7:0]            write_enable;
  logic [6:0]            write_address;
  logic [63:0]           write_data;
  logic [15:0]           wr_swath;
  logic [15:0]           wr_swath_previous;
  logic [16:0]           lines_cur;
  logic [16:0]           prev_lines;
  logic [17:0]           span_from_previous;
  logic [4:0]            start_current;
  logic [4:0]            start_previous;
  logic [2:0]            start_bank_current;
  logic [2:0]            start_bank_previous;

  logic [7:0]            read_enable;
  logic [7:0][6:0]       read_address;
  logic [7:0][63:0]      read_data;

  logic                  queue_busy;
  logic [3:0]            slot_busy;
  logic [3:0]            credit;
  logic                  late_space;
  logic [3:0]            issue_valid;
  logic [4:0]            issue_line;
  logic [2:0]            issue_bank;
  logic [4:0]            issue_word;
  logic [2:0]            issue_shift;
  logic [8:0]            issue_tag;
  logic [4:0]            issue_class;
  logic [15:0]           issue_thr_nominal;
  logic [15:0]           issue_thr_failure;
  logic                  late_valid;
  logic                  late_out_of_range;

  // Local reset copy
  // The synchronized reset is registered once more for fan-out, as in the partitions, so the band and
  // the partitions leave reset in the same cycle.
  always_ff @(posedge clk)
    band_rst_n <= rst_n;

  // Check guard
  // From a random start the reset chain can give a short false pulse before the real reset, so the
  // checks wait for four reset edges in a row. These flops alone have a start value, and only the
  // checks read them, so synthesis removes them.
  logic [2:0] reset_history = '0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], !band_rst_n};
    checks_on <= checks_on | (&reset_history & !band_rst_n);
  end

  // Writer and banks
  hrc_frame_writer u_writer (
    .clk(clk),
    .rst_n(band_rst_n),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_data(pix_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .wr_swath(wr_swath),
    .wr_swath_previous(wr_swath_previous),
    .lines_cur(lines_cur),
    .prev_lines(prev_lines),
    .span_from_previous(span_from_previous),
    .start_current(start_current),
    .start_previous(start_previous),
    .start_bank_current(start_bank_current),
    .start_bank_previous(start_bank_previous)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    hrc_frame_bank u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(read_enable[b]),
      .read_address(read_address[b]),
      .read_data(read_data[b]),
      .write_enable(write_enable[b]),
      .write_address(write_address),
      .write_data(write_data)
    );

    // Same-address read and write
    always_ff @(posedge clk)
      if (band_rst_n && checks_on && !scan_en)
        same_address: assert (!(read_enable[b] && write_enable[b] && read_address[b] == write_address));
  end

  // Issue
  hrc_issue u_issue (
    .clk(clk),
    .rst_n(band_rst_n),
    .scan_en(scan_en),
    .clip_valid(clip_valid),
    .clip_ready(clip_ready),
    .clip_tag(clip_tag),
    .clip_class(clip_class),
    .clip_swath(clip_swath),
    .clip_col(clip_col),
    .clip_row(clip_row),
    .clip_out_of_range(clip_out_of_range),
    .clip_thr_nominal(clip_thr_nominal),
    .clip_thr_failure(clip_thr_failure),
    .flush_mark(flush_mark),
    .flush_hold(flush_hold),
    .discard_all(discard_all),
    .match_disable(match_disable),
    .template_hold(tmpl_valid),
    .queue_busy(queue_busy),
    .wr_swath(wr_swath),
    .wr_swath_previous(wr_swath_previous),
    .lines_cur(lines_cur),
    .prev_lines(prev_lines),
    .span_from_previous(span_from_previous),
    .start_current(start_current),
    .start_previous(start_previous),
    .start_bank_current(start_bank_current),
    .start_bank_previous(start_bank_previous),
    .slot_busy(slot_busy),
    .credit(credit),
    .late_space(late_space),
    .issue_valid(issue_valid),
    .issue_line(issue_line),
    .issue_bank(issue_bank),
    .issue_word(issue_word),
    .issue_shift(issue_shift),
    .issue_tag(issue_tag),
    .issue_class(issue_class),
    .issue_thr_nominal(issue_thr_nominal),
    .issue_thr_failure(issue_thr_failure),
    .late_valid(late_valid),
    .late_out_of_range(late_out_of_range)
  );

  assign busy = queue_busy | (slot_busy != 4'd0);

  // Gather
  hrc_gather u_gather (
    .clk(clk),
    .rst_n(band_rst_n),
    .scan_en(scan_en),
    .load(issue_valid),
    .load_line(issue_line),
    .load_bank(issue_bank),
    .load_word(issue_word),
    .load_shift(issue_shift),
    .load_class(issue_class),
    .load_thr_nominal(issue_thr_nominal),
    .load_thr_failure(issue_thr_failure),
    .slot_busy(slot_busy),
    .bank_read_enable(read_enable),
    .bank_read_address(read_address),
    .bank_read_data(read_data),
    .band_write_enable(write_enable),
    .band_write_line(write_address[6:2]),
    .tmpl_valid(tmpl_valid),
    .tmpl_ready(tmpl_ready),
    .tmpl_addr(tmpl_addr),
    .tmpl_data(tmpl_data),
    .win_desc_valid(win_desc_valid),
    .win_class(win_class),
    .win_thr_nominal(win_thr_nominal),
    .win_thr_failure(win_thr_failure),
    .win_ahead_valid(win_ahead_valid),
    .win_ahead_row(win_ahead_row),
    .win_row_valid(win_row_valid),
    .win_row_data(win_row_data),
    .win_tmpl_write(win_tmpl_write),
    .win_tmpl_addr(win_tmpl_addr)
  );

  // Merge
  hrc_merge u_merge (
    .clk(clk),
    .rst_n(band_rst_n),
    .scan_en(scan_en),
    .reserve(issue_valid),
    .head_tag(issue_tag),
    .head_class(issue_class),
    .credit(credit),
    .late_valid(late_valid),
    .late_out_of_range(late_out_of_range),
    .late_space(late_space),
    .discard_all(discard_all),
    .score_valid(score_valid),
    .score_data(score_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data)
  );

endmodule
