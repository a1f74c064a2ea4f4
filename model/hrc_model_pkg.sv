// Reference model of hrc_top: records, mapper, window arithmetic, results and issue rules
package hrc_model_pkg;

  // Record opcodes
  localparam logic [3:0] OPCODE_CLIP = 4'h1;
  localparam logic [3:0] OPCODE_SWATH_BASE = 4'h2;
  localparam logic [3:0] OPCODE_CONFIG = 4'h3;
  localparam logic [3:0] OPCODE_TEMPLATE_HEAD = 4'h4;
  localparam logic [3:0] OPCODE_TEMPLATE_DATA1 = 4'h5;
  localparam logic [3:0] OPCODE_TEMPLATE_DATA2 = 4'h6;
  localparam logic [3:0] OPCODE_FLUSH = 4'h7;

  // Result status
  localparam logic [2:0] STATUS_MATCHED = 3'd0;
  localparam logic [2:0] STATUS_FLAT = 3'd1;
  localparam logic [2:0] STATUS_OUT_OF_RANGE = 3'd2;
  localparam logic [2:0] STATUS_LATE = 3'd3;

  // Configuration addresses
  localparam int ADDRESS_MAP_A = 'h00;
  localparam int ADDRESS_MAP_B = 'h01;
  localparam int ADDRESS_MAP_C = 'h02;
  localparam int ADDRESS_MAP_D = 'h03;
  localparam int ADDRESS_COL_OFFSET = 'h04;
  localparam int ADDRESS_ROW_OFFSET = 'h05;
  localparam int ADDRESS_SWATH_LINES = 'h06;
  localparam int ADDRESS_THRESHOLD = 'h20;

  // Band and window sizes
  localparam int LINE_WORDS = 32;
  localparam int BAND_LINES = 32;
  localparam int LATE_DISTANCE = 28;
  localparam int LAST_COL = 240;
  localparam longint FLAT_FLOOR = 65536;

  // 16 rows of 16 bytes, byte c of row r in bits 128r+8c+7:128r+8c
  typedef logic [2047:0] window_t;

  // 256 pixels, pixel k in bits 8k+7:8k
  typedef logic [2047:0] line_t;

  // Records

  function automatic logic [63:0] clip_record(input logic [15:0] swath, input logic [4:0] class_id,
                                              input logic [8:0] tag, input logic [21:0] x,
                                              input logic [21:0] y);
    return {OPCODE_CLIP, swath[1:0], class_id, tag, x, y};
  endfunction

  function automatic logic [63:0] swath_base_record(input logic [15:0] swath);
    return {OPCODE_SWATH_BASE, 46'd0, swath[15:2]};
  endfunction

  function automatic logic [63:0] config_record(input logic [7:0] address, input logic [31:0] data);
    return {OPCODE_CONFIG, address, 20'd0, data};
  endfunction

  function automatic logic [63:0] template_head_record(input logic failure, input logic [4:0] class_id,
                                                       input logic [3:0] row, input logic [127:0] bytes);
    return {OPCODE_TEMPLATE_HEAD, failure, class_id, row, 2'b00, bytes[47:0]};
  endfunction

  function automatic logic [63:0] template_data1_record(input logic [127:0] bytes);
    return {OPCODE_TEMPLATE_DATA1, 4'd0, bytes[103:48]};
  endfunction

  function automatic logic [63:0] template_data2_record(input logic [127:0] bytes);
    return {OPCODE_TEMPLATE_DATA2, 36'd0, bytes[127:104]};
  endfunction

  function automatic logic [63:0] flush_record();
    return {OPCODE_FLUSH, 60'd0};
  endfunction

  // Mapper

  // round(coef_x*x + coef_y*y + offset): Q4.28 coefficients, Q24.8 offset, ties toward +infinity
  function automatic longint map_coordinate(input logic [31:0] coef_x, input logic [31:0] coef_y,
                                            input logic [31:0] offset, input logic [21:0] x,
                                            input logic [21:0] y);
    longint sum;
    sum = longint'(signed'(coef_x)) * longint'(x);
    sum += longint'(signed'(coef_y)) * longint'(y);
    sum += longint'(signed'(offset)) * 64'sd1048576;
    return (sum + 64'sd134217728) >>> 28;
  endfunction

  function automatic bit window_in_range(input longint col, input longint row,
                                         input logic [15:0] swath_lines);
    return col >= 0 && col <= LAST_COL && row >= 0 && row <= longint'(swath_lines) - 16;
  endfunction

  // Gather

  // Row of a window from one line: bytes (col mod 8)+c of words W0, W0+1, (W0+2) mod 32
  function automatic logic [127:0] window_row(input line_t line, input int col);
    int first_word;
    logic [191:0] words;
    first_word = col / 8;
    words[63:0] = line[64 * first_word +: 64];
    words[127:64] = line[64 * ((first_word + 1) % LINE_WORDS) +: 64];
    words[191:128] = line[64 * ((first_word + 2) % LINE_WORDS) +: 64];
    return words[8 * (col % 8) +: 128];
  endfunction

  // Partition arithmetic

  function automatic longint root_seed(input int index);
    case (index)
      8: return 63579;
      9: return 60140;
      10: return 57205;
      11: return 54661;
      12: return 52429;
      13: return 50450;
      14: return 48679;
      15: return 47082;
      16: return 45633;
      17: return 44310;
      18: return 43096;
      19: return 41977;
      20: return 40940;
      21: return 39977;
      22: return 39078;
      23: return 38238;
      24: return 37449;
      25: return 36708;
      26: return 36008;
      27: return 35347;
      28: return 34722;
      29: return 34128;
      30: return 33564;
      31: return 33027;
      default: return 0;
    endcase
  endfunction

  function automatic int leading_zeros(input longint value);
    int count;
    count = 0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (value[bit_index])
        break;
      count++;
    end
    return count;
  endfunction

  // Reciprocal square root of the normalized variance in Q1.16, and the normalizing shift k
  function automatic longint reciprocal_root(input longint variance, output int shift);
    longint normalized;
    longint root;
    longint square;
    longint product;
    shift = leading_zeros(variance) >> 1;
    normalized = variance << (2 * shift);
    root = root_seed(int'(normalized[31:27]));
    for (int step = 0; step < 2; step++) begin
      square = (root * root) >> 16;
      product = (normalized * square) >> 30;
      root = (root * (3 * 65536 - product)) >> 17;
    end
    return root;
  endfunction

  function automatic logic [15:0] scale_score(input longint dot, input longint root, input int shift);
    longint scaled;
    scaled = (dot * root * (64'sd1 <<< shift)) >>> 22;
    if (scaled > 32767)
      return 16'h7FFF;
    if (scaled < -32768)
      return 16'h8000;
    return scaled[15:0];
  endfunction

  // score_data: [34] flat, [33] failure_match, [32] nominal_match, [31:16] nominal, [15:0] failure
  function automatic logic [34:0] match_window(input window_t pixels, input window_t nominal,
                                               input window_t failure, input logic [15:0] thr_nominal,
                                               input logic [15:0] thr_failure);
    longint dot_nominal;
    longint dot_failure;
    longint sum;
    longint sum_squares;
    longint variance;
    longint root;
    longint pixel;
    int shift;
    logic [15:0] score_nominal;
    logic [15:0] score_failure;
    dot_nominal = 0;
    dot_failure = 0;
    sum = 0;
    sum_squares = 0;
    for (int index = 0; index < 256; index++) begin
      pixel = longint'(pixels[8 * index +: 8]);
      dot_nominal += (pixel - 128) * longint'(signed'(nominal[8 * index +: 8]));
      dot_failure += (pixel - 128) * longint'(signed'(failure[8 * index +: 8]));
      sum += pixel;
      sum_squares += pixel * pixel;
    end
    variance = 256 * sum_squares - sum * sum;
    if (variance < FLAT_FLOOR)
      return {1'b1, 34'd0};
    root = reciprocal_root(variance, shift);
    score_nominal = scale_score(dot_nominal, root, shift);
    score_failure = scale_score(dot_failure, root, shift);
    return {1'b0,
            signed'(score_failure) >= signed'(thr_failure),
            signed'(score_nominal) >= signed'(thr_nominal),
            score_nominal, score_failure};
  endfunction

  // Results

  // The partition that scored a window depends on timing, so the caller gives it
  function automatic logic [63:0] result_word(input logic [2:0] status, input logic [8:0] tag,
                                              input logic [4:0] class_id, input logic [34:0] score,
                                              input logic [1:0] partition);
    logic [63:0] word;
    word = '0;
    word[63:61] = status;
    word[60:52] = tag;
    word[51:47] = class_id;
    if (status == STATUS_MATCHED) begin
      word[46:45] = score[33:32];
      word[31:0] = score[31:0];
    end
    if (status == STATUS_MATCHED || status == STATUS_FLAT)
      word[44:43] = partition;
    return word;
  endfunction

  function automatic logic [63:0] window_result(input logic [8:0] tag, input logic [4:0] class_id,
                                                input logic [34:0] score, input logic [1:0] partition);
    return result_word(score[34] ? STATUS_FLAT : STATUS_MATCHED, tag, class_id, score, partition);
  endfunction

  // Frame writer

  typedef struct {
    logic [15:0] swath;
    int lines_cur;
    int prev_lines;
    int prev_span;
    int running_line;
    int word;
    bit started;
  } writer_t;

  function automatic writer_t writer_reset();
    writer_t state;
    state.swath = 16'hFFFF;
    state.lines_cur = 0;
    state.prev_lines = 0;
    state.prev_span = 0;
    state.running_line = 0;
    state.word = 0;
    state.started = 0;
    return state;
  endfunction

  // One pix_valid word; words before the first pix_sof after reset are ignored
  function automatic writer_t writer_word(input writer_t state, input bit sof);
    writer_t next;
    bit partial;
    next = state;
    if (sof) begin
      partial = next.started && next.word != 0;
      if (partial)
        next.running_line++;
      next.prev_lines = next.lines_cur;
      next.prev_span = next.lines_cur + (partial ? 1 : 0);
      next.swath = next.swath + 16'd1;
      next.lines_cur = 0;
      next.word = 0;
      next.started = 1;
    end
    if (!next.started)
      return next;
    next.word++;
    if (next.word == LINE_WORDS) begin
      next.word = 0;
      // The count does not saturate here. The RTL's count saturates at 2^17 - 1, above every
      // count that a decision on a row of at most 65,519 compares, so both decide alike.
      next.lines_cur++;
      next.running_line++;
    end
    return next;
  endfunction

  // Issue stage

  typedef enum int {
    ISSUE_WAIT,
    ISSUE_LATE,
    ISSUE_READY
  } issue_t;

  // Decision for an in-range clip that is neither discarded nor flushed
  function automatic issue_t issue_decision(input logic [15:0] clip_swath, input int row,
                                            input writer_t state);
    logic signed [15:0] distance;
    distance = signed'(clip_swath - state.swath);
    if (distance > 0)
      return ISSUE_WAIT;
    if (distance < -1)
      return ISSUE_LATE;
    if (distance == 0) begin
      if (state.lines_cur < row + 16)
        return ISSUE_WAIT;
      if (state.lines_cur - row > LATE_DISTANCE)
        return ISSUE_LATE;
      return ISSUE_READY;
    end
    if (row + 16 > state.prev_lines)
      return ISSUE_LATE;
    if (state.prev_span + state.lines_cur - row > LATE_DISTANCE)
      return ISSUE_LATE;
    return ISSUE_READY;
  endfunction

endpackage
