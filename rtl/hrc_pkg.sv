package hrc_pkg;

  // Products per partition cycle (16 or 32)
  localparam int NUM_PRODUCTS = 32;
  localparam int ROW_CYCLES = 32 / NUM_PRODUCTS;

  // Record opcodes
  localparam logic [3:0] OP_CLIP = 4'h1;
  localparam logic [3:0] OP_SWATH_BASE = 4'h2;
  localparam logic [3:0] OP_CONFIG = 4'h3;
  localparam logic [3:0] OP_TEMPLATE_HEAD = 4'h4;
  localparam logic [3:0] OP_TEMPLATE_DATA1 = 4'h5;
  localparam logic [3:0] OP_TEMPLATE_DATA2 = 4'h6;
  localparam logic [3:0] OP_FLUSH = 4'h7;

  // Result status
  localparam logic [2:0] STATUS_MATCHED = 3'd0;
  localparam logic [2:0] STATUS_FLAT = 3'd1;
  localparam logic [2:0] STATUS_OUT_OF_RANGE = 3'd2;
  localparam logic [2:0] STATUS_LATE = 3'd3;

  // Configuration addresses
  localparam logic [7:0] CFG_MAP_A = 8'h00;
  localparam logic [7:0] CFG_MAP_B = 8'h01;
  localparam logic [7:0] CFG_MAP_C = 8'h02;
  localparam logic [7:0] CFG_MAP_D = 8'h03;
  localparam logic [7:0] CFG_COL_OFFSET = 8'h04;
  localparam logic [7:0] CFG_ROW_OFFSET = 8'h05;
  localparam logic [7:0] CFG_SWATH_LINES = 8'h06;
  localparam logic [7:0] CFG_MATCH_DISABLE = 8'h07;
  localparam logic [7:0] CFG_THRESHOLD_BASE = 8'h20;

  // Widths
  localparam int TAG_BITS = 9;
  localparam int CLASS_BITS = 5;
  localparam int SWATH_BITS = 16;
  localparam int SCORE_BITS = 35;

  // Result words inside the core
  // No result sets bit 63 (the status codes reach 3) or bits 42:32 (no field lies there), so the
  // merge, the result FIFO and the result port carry the other 52 bits, and the result port
  // drives the zeros.
  localparam int RESULT_BITS = 52;

  function automatic logic [RESULT_BITS-1:0] result_pack(logic [63:0] result);
    return {result[62:43], result[31:0]};
  endfunction

  function automatic logic [63:0] result_unpack(logic [RESULT_BITS-1:0] word);
    return {1'b0, word[51:32], 11'd0, word[31:0]};
  endfunction

  // Window bounds
  localparam int LAST_COL = 240;
  localparam int BAND_LINES = 32;
  localparam int OVERWRITE_MARGIN = 4;
  localparam int MAX_LINE_DISTANCE = BAND_LINES - OVERWRITE_MARGIN;
  localparam int WINDOWS_PER_PARTITION = 4;

  // Variance floor for a flat window
  localparam logic [31:0] FLAT_FLOOR = 32'd65536;

endpackage
