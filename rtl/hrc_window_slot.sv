// Window slot of the gather.
// A slot holds one window from issue until the last read of row 15 is granted. It keeps two rows
// open and requests their words from the banks, where the three words of a row and of the next row
// always lie in six different banks. The younger row holds back its third word until it becomes the
// older row, so rows complete in order, and each completion sends the row's ahead to the partition.
module hrc_window_slot (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            load,
  input  logic [4:0]      load_line,
  input  logic [2:0]      load_bank,
  input  logic [4:0]      load_word,
  input  logic [2:0]      load_shift,
  input  logic [4:0]      load_class,
  input  logic [15:0]     load_thr_nominal,
  input  logic [15:0]     load_thr_failure,
  output logic            busy,

  output logic [7:0]      older_request,
  output logic [7:0]      younger_request,
  output logic [7:0][6:0] older_address,
  output logic [7:0][6:0] younger_address,
  input  logic [7:0]      older_grant,
  input  logic [7:0]      younger_grant,
  output logic [7:0]      open_first,
  output logic [2:0]      window_shift,
  output logic            row_done,

  output logic            ahead_valid,
  output logic [3:0]      ahead_row,
  output logic            desc_valid,
  output logic [4:0]      desc_class,
  output logic [15:0]     desc_thr_nominal,
  output logic [15:0]     desc_thr_failure,
  output logic            align_valid,
  output logic            align_odd,
  output logic [2:0]      align_shift,

  input  logic            band_write_valid,
  input  logic [4:0]      band_write_line
);

  localparam bit PACE_ROWS = (hrc_pkg::ROW_CYCLES > 1);

  logic [3:0]      older_row;
  logic [4:0]      older_line;
  logic [4:0]      younger_line;
  logic [7:0]      older_first;
  logic [7:0]      older_pending;
  logic [7:0]      younger_pending;
  logic [2:0][1:0] quarter;
  logic [2:0]      shift;
  logic [4:0]      class_id;
  logic [15:0]     thr_nominal;
  logic [15:0]     thr_failure;
  logic            cooldown;

  logic [7:0]      younger_first;
  logic [7:0]      older_held;
  logic [7:0]      older_left;
  logic [7:0]      younger_left;
  logic [7:0]      load_first;
  logic [7:0]      next_first;

  function automatic logic [7:0] rotate(input logic [7:0] value, input int amount);
    rotate = (value << amount) | (value >> (8 - amount));
  endfunction

  function automatic logic [7:0] row_banks(input logic [7:0] first);
    row_banks = first | rotate(first, 1) | rotate(first, 2);
  endfunction

  // Row banks and requests
  // Each row keeps its first bank one-hot and its unread banks as a mask. The next row starts three
  // banks on, so every mask is a rotation of the older row's first bank and needs no adder. The
  // younger row never requests its third word.
  assign younger_first = rotate(older_first, 3);
  assign older_held = cooldown ? rotate(older_first, 2) : 8'd0;
  assign older_request = older_pending & ~older_held;
  assign younger_request = younger_pending & ~rotate(younger_first, 2);

  // Read addresses per bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      older_address[b][6:2] = older_line;
      older_address[b][1:0] = ({2{older_first[b]}} & quarter[0])
                            | ({2{older_first[(b + 7) % 8]}} & quarter[1])
                            | ({2{older_first[(b + 6) % 8]}} & quarter[2]);
      younger_address[b][6:2] = younger_line;
      younger_address[b][1:0] = ({2{younger_first[b]}} & quarter[0])
                              | ({2{younger_first[(b + 7) % 8]}} & quarter[1])
                              | ({2{younger_first[(b + 6) % 8]}} & quarter[2]);
    end
  end

  // Open rows and shift for the aligner's capture
  assign open_first = older_first;
  assign window_shift = shift;

  // Row completion
  assign older_left = older_pending & ~older_grant;
  assign younger_left = younger_pending & ~younger_grant;
  assign row_done = busy & (older_left == 8'd0);

  assign load_first = 8'd1 << load_bank;
  assign next_first = rotate(older_first, 6);

  // Row state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      older_pending <= '0;
      younger_pending <= '0;
    end else if (load) begin
      busy <= 1'b1;
      older_pending <= row_banks(load_first);
      younger_pending <= row_banks(rotate(load_first, 3));
    end else if (row_done) begin
      busy <= (older_row != 4'd15);
      older_pending <= younger_left;
      younger_pending <= (older_row < 4'd14) ? row_banks(next_first) : 8'd0;
    end else begin
      older_pending <= older_left;
      younger_pending <= younger_left;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      older_row <= '0;
      older_line <= load_line;
      younger_line <= load_line + 5'd1;
      older_first <= load_first;
      quarter[0] <= load_word[4:3];
      quarter[1] <= load_word[4:3] + {1'b0, &load_word[2:0]};
      quarter[2] <= load_word[4:3] + {1'b0, &load_word[2:1]};
      shift <= load_shift;
      class_id <= load_class;
      thr_nominal <= load_thr_nominal;
      thr_failure <= load_thr_failure;
    end else if (row_done) begin
      older_row <= older_row + 4'd1;
      older_line <= younger_line;
      younger_line <= younger_line + 5'd1;
      older_first <= younger_first;
    end
  end

  // Row pacing
  // With 16 products a partition takes two cycles per row, so after a completion the older row holds
  // back its third word for one cycle.
  if (PACE_ROWS) begin : g_pace
    always_ff @(posedge clk) begin
      if (!rst_n)
        cooldown <= 1'b0;
      else
        cooldown <= row_done;
    end
  end else begin : g_no_pace
    assign cooldown = 1'b0;
  end

  // Ahead, descriptor and aligner stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
      desc_valid <= 1'b0;
      align_valid <= 1'b0;
    end else begin
      ahead_valid <= row_done;
      desc_valid <= row_done & (older_row == 4'd0);
      align_valid <= row_done;
    end
  end

  always_ff @(posedge clk) begin
    if (row_done) begin
      ahead_row <= older_row;
      align_odd <= |(older_first & 8'b1010_1010);
      align_shift <= shift;
    end
    if (row_done && older_row == 4'd0) begin
      desc_class <= class_id;
      desc_thr_nominal <= thr_nominal;
      desc_thr_failure <= thr_failure;
    end
  end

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

  // Checks: load only when free, rows in order, window finished in time, no overwrite of unread lines
  logic [4:0] next_row;
  logic [7:0] window_age;
  logic [4:0] write_distance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_row <= 5'd16;
      window_age <= '0;
    end else begin
      if (load)
        next_row <= '0;
      else if (row_done)
        next_row <= next_row + 5'd1;
      if (load)
        window_age <= '0;
      else if (busy)
        window_age <= window_age + 8'd1;
    end
  end

  assign write_distance = band_write_line - older_line;

  always_ff @(posedge clk)
    if (rst_n && checks_on) begin
      load_when_free: assert (!(load && busy));
      pending_while_busy: assert (!busy || older_pending != 8'd0);
      rows_in_order: assert (!row_done || {1'b0, older_row} == next_row);
      whole_window: assert (!load || next_row == 5'd16);
      window_in_time: assert (!busy || window_age < 8'd128);
      no_overwrite: assert (!(busy && band_write_valid) || write_distance > {1'b0, 4'd15 - older_row});
    end

endmodule
