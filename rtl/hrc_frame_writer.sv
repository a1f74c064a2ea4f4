// Pixel port and frame band writer.
// Every pixel word goes to bank (W + 3*L) mod 8 at address 4*(L mod 32) + W/8, where L is the running
// line and W the word in the line. A word with pix_sof closes any partial line and starts row 0 of the
// next swath, and the writer keeps the line counts of the current and previous swath that the issue
// stage compares against. Words are ignored after reset until the first pix_sof.
module hrc_frame_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic [63:0] pix_data,
  output logic [7:0]  write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic [15:0] wr_swath,
  output logic [15:0] wr_swath_previous,
  output logic [16:0] lines_cur,
  output logic [16:0] prev_lines,
  output logic [17:0] span_from_previous,
  output logic [4:0]  start_current,
  output logic [4:0]  start_previous,
  output logic [2:0]  start_bank_current,
  output logic [2:0]  start_bank_previous
);

  logic        port_valid;
  logic        port_sof;
  logic [63:0] port_data;
  logic        delay_valid;
  logic        delay_sof;
  logic [63:0] delay_data;

  logic        started;
  logic [4:0]  word;
  logic [4:0]  line;

  logic        partial;
  logic [4:0]  sof_line;
  logic        accept;
  logic [4:0]  target_line;
  logic [4:0]  target_word;
  logic [2:0]  target_bank;
  logic        count_line;

  // Port register and one delay stage
  // These stages have no reset on purpose. The band's reset is the synchronizer output registered
  // once more, so the extra stage lets a word taken at the port in the first cycle after the pin
  // rises reach the writer exactly when the writer leaves reset.
  always_ff @(posedge clk) begin
    port_valid <= pix_valid;
    port_sof <= pix_sof;
    port_data <= pix_data;
    delay_valid <= port_valid;
    delay_sof <= port_sof;
    delay_data <= port_data;
  end

  // Target of this word
  assign partial = (word != 5'd0);
  assign sof_line = line + {4'd0, partial};
  assign accept = delay_valid & (delay_sof | started);
  assign target_line = delay_sof ? sof_line : line;
  assign target_word = delay_sof ? 5'd0 : word;
  assign target_bank = target_word[2:0] + {target_line[1:0], 1'b0} + target_line[2:0];

  // lines_cur saturates at 2^17 - 1. A clip's first row is at most 65,519, so every count that the
  // issue checks compare (up to 65,519 + 29) is exact, and a saturated count reads every clip as LATE.
  assign count_line = (lines_cur != 17'h1FFFF);

  // Bank write registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_enable <= '0;
    else
      write_enable <= accept ? (8'd1 << target_bank) : 8'd0;
  end

  always_ff @(posedge clk) begin
    write_address <= {target_line, target_word[4:3]};
    write_data <= delay_data;
  end

  // Line and swath state
  // span_from_previous holds prev_span + lines_cur as one register, so the issue check needs no adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      word <= '0;
      line <= '0;
      wr_swath <= 16'hFFFF;
      wr_swath_previous <= 16'hFFFE;
      lines_cur <= '0;
      prev_lines <= '0;
      span_from_previous <= '0;
      start_current <= '0;
      start_previous <= '0;
      start_bank_current <= '0;
      start_bank_previous <= '0;
    end else if (delay_valid && delay_sof) begin
      started <= 1'b1;
      word <= 5'd1;
      line <= sof_line;
      wr_swath <= wr_swath + 16'd1;
      wr_swath_previous <= wr_swath;
      lines_cur <= '0;
      prev_lines <= lines_cur;
      span_from_previous <= {1'b0, lines_cur} + {17'd0, partial};
      start_current <= sof_line;
      start_previous <= start_current;
      start_bank_current <= {sof_line[1:0], 1'b0} + sof_line[2:0];
      start_bank_previous <= start_bank_current;
    end else if (delay_valid && started) begin
      word <= word + 5'd1;
      if (word == 5'd31) begin
        line <= line + 5'd1;
        lines_cur <= lines_cur + {16'd0, count_line};
        span_from_previous <= span_from_previous + {17'd0, count_line};
      end
    end
  end

endmodule
