// Hotspot clip classifier, top level
module hrc_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic [63:0] pix_data,

  input  logic        clip_valid,
  output logic        clip_ready,
  input  logic [63:0] clip_data,
  input  logic        clip_flush,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  logic core_reset_n;
  logic fab_reset_n;

  // Clip side
  logic        clip_fifo_valid;
  logic [63:0] clip_fifo_data;
  logic [4:0]  clip_fifo_used;
  logic        clip_fifo_running;
  logic        record_valid;
  logic        record_ready;
  logic [63:0] record_data;
  logic        discard_all;
  logic        flush_hold;
  logic        flush_mark;

  logic        decoded_valid;
  logic        decoded_ready;
  logic [8:0]  decoded_tag;
  logic [4:0]  decoded_class;
  logic [15:0] decoded_swath;
  logic [21:0] decoded_x;
  logic [21:0] decoded_y;

  logic [31:0] map_a;
  logic [31:0] map_b;
  logic [31:0] map_c;
  logic [31:0] map_d;
  logic [31:0] col_offset;
  logic [31:0] row_offset;
  logic [15:0] swath_lines;
  logic [3:0]  match_disable;
  logic [4:0]  thr_class;
  logic [15:0] thr_nominal;
  logic [15:0] thr_failure;

  logic        mapped_valid;
  logic        mapped_ready;
  logic [8:0]  mapped_tag;
  logic [4:0]  mapped_class;
  logic [15:0] mapped_swath;
  logic [7:0]  mapped_col;
  logic [15:0] mapped_row;
  logic        mapped_out_of_range;
  logic [15:0] mapped_thr_nominal;
  logic [15:0] mapped_thr_failure;
  logic        mapper_empty;

  logic         tmpl_valid;
  logic         tmpl_ready;
  logic [9:0]   tmpl_addr;
  logic [127:0] tmpl_data;
  logic         band_busy;

  // Result side
  logic        result_valid;
  logic        result_ready;
  logic [hrc_pkg::RESULT_BITS-1:0] result_data;
  logic        result_fifo_full;
  logic        result_fifo_valid;
  logic        result_fifo_ready;
  logic [hrc_pkg::RESULT_BITS-1:0] result_fifo_data;
  logic        result_fifo_running;

  // Window bus
  logic [3:0]          win_desc_valid;
  logic [3:0][4:0]     win_class;
  logic [3:0][15:0]    win_thr_nominal;
  logic [3:0][15:0]    win_thr_failure;
  logic [3:0]          win_ahead_valid;
  logic [3:0][3:0]     win_ahead_row;
  logic [3:0]          win_row_valid;
  logic [3:0][127:0]   win_row_data;
  logic [3:0]          win_tmpl_write;
  logic [3:0][9:0]     win_tmpl_addr;
  logic [3:0]          score_valid;
  logic [3:0][34:0]    score_data;

  // Resets
  hrc_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_pin_n(core_rst_n),
    .rst_n(core_reset_n)
  );

  hrc_reset_sync u_fab_reset_sync (
    .clk(fab_clk),
    .rst_pin_n(fab_rst_n),
    .rst_n(fab_reset_n)
  );

  // Clip port and FIFO into the core
  hrc_clip_port u_clip_port (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_reset_n),
    .clip_valid(clip_valid),
    .clip_ready(clip_ready),
    .clip_data(clip_data),
    .fifo_valid(clip_fifo_valid),
    .fifo_data(clip_fifo_data),
    .fifo_used(clip_fifo_used),
    .fifo_running(clip_fifo_running)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  hrc_cdc_fifo u_clip_fifo (
    .scan_en(scan_en),
    .wr_clk(fab_clk),
    .wr_rst_n(fab_reset_n),
    .wr_valid(clip_fifo_valid),
    .wr_data(clip_fifo_data),
    .wr_full(),
    .wr_used(clip_fifo_used),
    .wr_running(clip_fifo_running),
    .wr_remote_reset(),
    .rd_clk(core_clk),
    .rd_rst_n(core_reset_n),
    .rd_valid(record_valid),
    .rd_data(record_data),
    .rd_ready(record_ready),
    .rd_running(),
    .rd_remote_reset(discard_all)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  hrc_flush_sync u_flush_sync (
    .fab_clk(fab_clk),
    .core_clk(core_clk),
    .clip_flush(clip_flush),
    .flush_hold(flush_hold)
  );

  // Decoder and mapper
  hrc_decoder u_decoder (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .discard(discard_all),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_data(record_data),
    .clip_valid(decoded_valid),
    .clip_ready(decoded_ready),
    .clip_tag(decoded_tag),
    .clip_class(decoded_class),
    .clip_swath(decoded_swath),
    .clip_x(decoded_x),
    .clip_y(decoded_y),
    .mapper_empty(mapper_empty),
    .band_busy(band_busy),
    .band_clip_taken(mapped_valid && mapped_ready),
    .flush_mark(flush_mark),
    .tmpl_valid(tmpl_valid),
    .tmpl_ready(tmpl_ready),
    .tmpl_addr(tmpl_addr),
    .tmpl_data(tmpl_data),
    .map_a(map_a),
    .map_b(map_b),
    .map_c(map_c),
    .map_d(map_d),
    .col_offset(col_offset),
    .row_offset(row_offset),
    .swath_lines(swath_lines),
    .match_disable(match_disable),
    .thr_class(thr_class),
    .thr_nominal(thr_nominal),
    .thr_failure(thr_failure)
  );

  hrc_mapper u_mapper (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .discard(discard_all),
    .in_valid(decoded_valid),
    .in_ready(decoded_ready),
    .in_tag(decoded_tag),
    .in_class(decoded_class),
    .in_swath(decoded_swath),
    .in_x(decoded_x),
    .in_y(decoded_y),
    .map_a(map_a),
    .map_b(map_b),
    .map_c(map_c),
    .map_d(map_d),
    .col_offset(col_offset),
    .row_offset(row_offset),
    .swath_lines(swath_lines),
    .thr_class(thr_class),
    .thr_nominal(thr_nominal),
    .thr_failure(thr_failure),
    .out_valid(mapped_valid),
    .out_ready(mapped_ready),
    .out_tag(mapped_tag),
    .out_class(mapped_class),
    .out_swath(mapped_swath),
    .out_col(mapped_col),
    .out_row(mapped_row),
    .out_out_of_range(mapped_out_of_range),
    .out_thr_nominal(mapped_thr_nominal),
    .out_thr_failure(mapped_thr_failure),
    .empty(mapper_empty)
  );

  // Frame band, issue, gather and merge
  hrc_band u_band (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_data(pix_data),
    .clip_valid(mapped_valid),
    .clip_ready(mapped_ready),
    .clip_tag(mapped_tag),
    .clip_class(mapped_class),
    .clip_swath(mapped_swath),
    .clip_col(mapped_col),
    .clip_row(mapped_row),
    .clip_out_of_range(mapped_out_of_range),
    .clip_thr_nominal(mapped_thr_nominal),
    .clip_thr_failure(mapped_thr_failure),
    .flush_mark(flush_mark),
    .flush_hold(flush_hold),
    .discard_all(discard_all),
    .match_disable(match_disable),
    .tmpl_valid(tmpl_valid),
    .tmpl_ready(tmpl_ready),
    .tmpl_addr(tmpl_addr),
    .tmpl_data(tmpl_data),
    .busy(band_busy),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .win_desc_valid(win_desc_valid),
    .win_class(win_class),
    .win_thr_nominal(win_thr_nominal),
    .win_thr_failure(win_thr_failure),
    .win_ahead_valid(win_ahead_valid),
    .win_ahead_row(win_ahead_row),
    .win_row_valid(win_row_valid),
    .win_row_data(win_row_data),
    .win_tmpl_write(win_tmpl_write),
    .win_tmpl_addr(win_tmpl_addr),
    .score_valid(score_valid),
    .score_data(score_data)
  );

  // Matcher partitions, slot i feeds u_match i
  hrc_match u_match0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .win_desc_valid(win_desc_valid[0]),
    .win_class(win_class[0]),
    .win_thr_nominal(win_thr_nominal[0]),
    .win_thr_failure(win_thr_failure[0]),
    .win_ahead_valid(win_ahead_valid[0]),
    .win_ahead_row(win_ahead_row[0]),
    .win_row_valid(win_row_valid[0]),
    .win_row_data(win_row_data[0]),
    .win_tmpl_write(win_tmpl_write[0]),
    .win_tmpl_addr(win_tmpl_addr[0]),
    .score_valid(score_valid[0]),
    .score_data(score_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  hrc_match u_match1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .win_desc_valid(win_desc_valid[1]),
    .win_class(win_class[1]),
    .win_thr_nominal(win_thr_nominal[1]),
    .win_thr_failure(win_thr_failure[1]),
    .win_ahead_valid(win_ahead_valid[1]),
    .win_ahead_row(win_ahead_row[1]),
    .win_row_valid(win_row_valid[1]),
    .win_row_data(win_row_data[1]),
    .win_tmpl_write(win_tmpl_write[1]),
    .win_tmpl_addr(win_tmpl_addr[1]),
    .score_valid(score_valid[1]),
    .score_data(score_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  hrc_match u_match2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .win_desc_valid(win_desc_valid[2]),
    .win_class(win_class[2]),
    .win_thr_nominal(win_thr_nominal[2]),
    .win_thr_failure(win_thr_failure[2]),
    .win_ahead_valid(win_ahead_valid[2]),
    .win_ahead_row(win_ahead_row[2]),
    .win_row_valid(win_row_valid[2]),
    .win_row_data(win_row_data[2]),
    .win_tmpl_write(win_tmpl_write[2]),
    .win_tmpl_addr(win_tmpl_addr[2]),
    .score_valid(score_valid[2]),
    .score_data(score_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  hrc_match u_match3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .win_desc_valid(win_desc_valid[3]),
    .win_class(win_class[3]),
    .win_thr_nominal(win_thr_nominal[3]),
    .win_thr_failure(win_thr_failure[3]),
    .win_ahead_valid(win_ahead_valid[3]),
    .win_ahead_row(win_ahead_row[3]),
    .win_row_valid(win_row_valid[3]),
    .win_row_data(win_row_data[3]),
    .win_tmpl_write(win_tmpl_write[3]),
    .win_tmpl_addr(win_tmpl_addr[3]),
    .score_valid(score_valid[3]),
    .score_data(score_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // Top chains are stitched by the flow
  assign scan_out[19:16] = '0;

  // Result FIFO out of the core and the output register
  assign result_ready = !result_fifo_full;

  /* verilator lint_off PINCONNECTEMPTY */
  hrc_cdc_fifo #(
    .WIDTH(hrc_pkg::RESULT_BITS)
  ) u_result_fifo (
    .scan_en(scan_en),
    .wr_clk(core_clk),
    .wr_rst_n(core_reset_n),
    .wr_valid(result_valid),
    .wr_data(result_data),
    .wr_full(result_fifo_full),
    .wr_used(),
    .wr_running(),
    .wr_remote_reset(),
    .rd_clk(fab_clk),
    .rd_rst_n(fab_reset_n),
    .rd_valid(result_fifo_valid),
    .rd_data(result_fifo_data),
    .rd_ready(result_fifo_ready),
    .rd_running(result_fifo_running),
    .rd_remote_reset()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  hrc_result_port u_result_port (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_reset_n),
    .fifo_valid(result_fifo_valid),
    .fifo_ready(result_fifo_ready),
    .fifo_data(result_fifo_data),
    .fifo_running(result_fifo_running),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

endmodule
