// Window gather: four slots, eight bank arbiters and four row aligners.
// Slot i feeds partition i. Every cycle each bank grants one of the slots' open-row words, the row
// that completes sends its ahead with the grant, and its aligned row follows two cycles later on the
// same partition's bus. Template writes borrow the row buses when every slot is idle and no ahead
// has gone out for four cycles.
module hrc_gather (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            load,
  input  logic [4:0]            load_line,
  input  logic [2:0]            load_bank,
  input  logic [4:0]            load_word,
  input  logic [2:0]            load_shift,
  input  logic [4:0]            load_class,
  input  logic [15:0]           load_thr_nominal,
  input  logic [15:0]           load_thr_failure,
  output logic [3:0]            slot_busy,

  output logic [7:0]            bank_read_enable,
  output logic [7:0][6:0]       bank_read_address,
  input  logic [7:0][63:0]      bank_read_data,
  input  logic [7:0]            band_write_enable,
  input  logic [4:0]            band_write_line,

  input  logic                  tmpl_valid,
  output logic                  tmpl_ready,
  input  logic [9:0]            tmpl_addr,
  input  logic [127:0]          tmpl_data,

  output logic [3:0]            win_desc_valid,
  output logic [3:0][4:0]       win_class,
  output logic [3:0][15:0]      win_thr_nominal,
  output logic [3:0][15:0]      win_thr_failure,
  output logic [3:0]            win_ahead_valid,
  output logic [3:0][3:0]       win_ahead_row,
  output logic [3:0]            win_row_valid,
  output logic [3:0][127:0]     win_row_data,
  output logic [3:0]            win_tmpl_write,
  output logic [3:0][9:0]       win_tmpl_addr
);

  logic [3:0][7:0]      older_request;
  logic [3:0][7:0]      younger_request;
  logic [3:0][7:0][6:0] older_address;
  logic [3:0][7:0][6:0] younger_address;
  logic [3:0][7:0]      older_grant;
  logic [3:0][7:0]      younger_grant;
  logic [7:0][3:0]      bank_older_grant;
  logic [7:0][3:0]      bank_younger_grant;
  logic [3:0]           row_done;
  logic [3:0][7:0]      open_first;
  logic [3:0][2:0]      window_shift;
  logic [3:0]           align_valid;
  logic [3:0]           align_odd;
  logic [3:0][2:0]      align_shift;
  logic                 template_accept;
  logic [2:0]           quiet;

  // Slots
  for (genvar s = 0; s < 4; s++) begin : g_slot
    hrc_window_slot u_slot (
      .clk(clk),
      .rst_n(rst_n),
      .load(load[s]),
      .load_line(load_line),
      .load_bank(load_bank),
      .load_word(load_word),
      .load_shift(load_shift),
      .load_class(load_class),
      .load_thr_nominal(load_thr_nominal),
      .load_thr_failure(load_thr_failure),
      .busy(slot_busy[s]),
      .older_request(older_request[s]),
      .younger_request(younger_request[s]),
      .older_address(older_address[s]),
      .younger_address(younger_address[s]),
      .older_grant(older_grant[s]),
      .younger_grant(younger_grant[s]),
      .open_first(open_first[s]),
      .window_shift(window_shift[s]),
      .row_done(row_done[s]),
      .ahead_valid(win_ahead_valid[s]),
      .ahead_row(win_ahead_row[s]),
      .desc_valid(win_desc_valid[s]),
      .desc_class(win_class[s]),
      .desc_thr_nominal(win_thr_nominal[s]),
      .desc_thr_failure(win_thr_failure[s]),
      .align_valid(align_valid[s]),
      .align_odd(align_odd[s]),
      .align_shift(align_shift[s]),
      .band_write_valid(|band_write_enable),
      .band_write_line(band_write_line)
    );
  end

  // Bank arbiters
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [3:0]      bank_older_request;
    logic [3:0]      bank_younger_request;
    logic [3:0][6:0] bank_older_address;
    logic [3:0][6:0] bank_younger_address;

    for (genvar s = 0; s < 4; s++) begin : g_slot_input
      assign bank_older_request[s] = older_request[s][b];
      assign bank_younger_request[s] = younger_request[s][b];
      assign bank_older_address[s] = older_address[s][b];
      assign bank_younger_address[s] = younger_address[s][b];
      assign older_grant[s][b] = bank_older_grant[b][s];
      assign younger_grant[s][b] = bank_younger_grant[b][s];
    end

    hrc_bank_arbiter u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .older_request(bank_older_request),
      .younger_request(bank_younger_request),
      .older_address(bank_older_address),
      .younger_address(bank_younger_address),
      .older_grant(bank_older_grant[b]),
      .younger_grant(bank_younger_grant[b]),
      .read_enable(bank_read_enable[b]),
      .read_address(bank_read_address[b])
    );
  end

  // Aligners
  for (genvar s = 0; s < 4; s++) begin : g_aligner
    hrc_row_aligner u_aligner (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read_grant(older_grant[s] | younger_grant[s]),
      .open_first(open_first[s]),
      .window_shift(window_shift[s]),
      .bank_read_data(bank_read_data),
      .align_valid(align_valid[s]),
      .align_odd(align_odd[s]),
      .align_shift(align_shift[s]),
      .template_load(template_accept),
      .template_data(tmpl_data),
      .row_valid(win_row_valid[s]),
      .row_data(win_row_data[s])
    );
  end

  // Template write window
  // quiet counts cycles since the last ahead left, saturating at 7. A write is taken at quiet 4 or
  // more, so it reaches the partitions at least five cycles after the last ahead.
  always_ff @(posedge clk) begin
    if (!rst_n)
      quiet <= 3'd7;
    else if (|row_done)
      quiet <= 3'd0;
    else if (quiet != 3'd7)
      quiet <= quiet + 3'd1;
  end

  assign tmpl_ready = rst_n & (slot_busy == 4'd0) & (quiet >= 3'd4);
  assign template_accept = tmpl_valid & tmpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      win_tmpl_write <= '0;
    else
      win_tmpl_write <= {4{template_accept}};
  end

  always_ff @(posedge clk)
    if (template_accept)
      win_tmpl_addr <= {4{tmpl_addr}};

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

  // No load while a template write waits
  always_ff @(posedge clk)
    if (rst_n && checks_on)
      load_one_hot: assert ((load & (load - 4'd1)) == 4'd0 && !(tmpl_valid && load != 4'd0));

endmodule
