// Record decoder and configuration registers.
// One record at a time sits in the record register and leaves it when its rule is met. Clips go to
// the mapper, CONFIG and completed template packets wait until no earlier clip is left in the
// mapper or the band, and FLUSH waits only for an empty mapper. A fabric reset drops a clip or a
// partial template packet held here, but a complete CONFIG, FLUSH or template packet still goes on.
module hrc_decoder
  import hrc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         discard,

  input  logic         record_valid,
  output logic         record_ready,
  input  logic [63:0]  record_data,

  output logic         clip_valid,
  input  logic         clip_ready,
  output logic [8:0]   clip_tag,
  output logic [4:0]   clip_class,
  output logic [15:0]  clip_swath,
  output logic [21:0]  clip_x,
  output logic [21:0]  clip_y,

  input  logic         mapper_empty,
  input  logic         band_busy,
  input  logic         band_clip_taken,

  output logic         flush_mark,

  output logic         tmpl_valid,
  input  logic         tmpl_ready,
  output logic [9:0]   tmpl_addr,
  output logic [127:0] tmpl_data,

  output logic [31:0]  map_a,
  output logic [31:0]  map_b,
  output logic [31:0]  map_c,
  output logic [31:0]  map_d,
  output logic [31:0]  col_offset,
  output logic [31:0]  row_offset,
  output logic [15:0]  swath_lines,
  output logic [3:0]   match_disable,

  input  logic [4:0]   thr_class,
  output logic [15:0]  thr_nominal,
  output logic [15:0]  thr_failure
);

  typedef enum logic [1:0] {
    PACKET_IDLE,
    PACKET_HEAD,
    PACKET_DATA1
  } packet_t;

  logic         record_held;
  logic [63:0]  record;
  logic [3:0]   opcode;
  logic         is_clip;
  logic         is_swath_base;
  logic         is_config;
  logic         is_head;
  logic         is_data1;
  logic         is_data2;
  logic         is_flush;
  logic         completes_packet;
  logic         drained;
  logic         mapper_drained;
  logic         taken_last;
  logic         done;
  logic         drop;
  packet_t      packet;
  logic         packet_template;
  logic [4:0]   packet_class;
  logic [3:0]   packet_row;
  logic [47:0]  packet_low;
  logic [55:0]  packet_middle;
  logic         tmpl_pending;
  logic [13:0]  swath_hi;
  logic         config_write;
  logic [7:0]   config_address;
  logic [31:0]  config_data;
  logic [31:0]  coefficient [6];
  logic         swath_lines_clk;
  logic [31:0]  threshold [32];

  // Opcode decode
  assign opcode = record[63:60];
  assign is_clip = record_held && opcode == OP_CLIP;
  assign is_swath_base = record_held && opcode == OP_SWATH_BASE;
  assign is_config = record_held && opcode == OP_CONFIG;
  assign is_head = record_held && opcode == OP_TEMPLATE_HEAD;
  assign is_data1 = record_held && opcode == OP_TEMPLATE_DATA1;
  assign is_data2 = record_held && opcode == OP_TEMPLATE_DATA2;
  assign is_flush = record_held && opcode == OP_FLUSH;
  assign completes_packet = is_data2 && packet == PACKET_DATA1;

  // A clip handed to the band last cycle may not show in busy yet, so it holds the drain a cycle
  assign drained = mapper_empty && !band_busy && !taken_last;
  assign mapper_drained = mapper_empty && !taken_last;

  // Record leaves the register
  always_comb begin
    done = record_held;
    if (is_clip)
      done = clip_ready && !discard;
    else if (is_config)
      done = drained;
    else if (completes_packet)
      done = tmpl_pending && tmpl_ready;
    else if (is_flush)
      done = mapper_drained;
  end

  assign drop = discard && (is_clip || is_head || is_data1 || (is_data2 && !completes_packet));
  assign record_ready = !record_held || done || drop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      record_held <= 1'b0;
    else if (record_ready)
      record_held <= record_valid;

    if (record_ready && record_valid)
      record <= record_data;

    taken_last <= rst_n && band_clip_taken;
  end

  // Clip to the mapper
  assign clip_valid = is_clip && !discard;
  assign clip_tag = record[52:44];
  assign clip_class = record[57:53];
  assign clip_swath = {swath_hi, record[59:58]};
  assign clip_x = record[43:22];
  assign clip_y = record[21:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      swath_hi <= '0;
    else if (is_swath_base)
      swath_hi <= record[13:0];
  end

  // FLUSH marks the issue queue once, as the record leaves
  always_ff @(posedge clk)
    flush_mark <= rst_n && is_flush && mapper_drained;

  // Template packet assembly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet <= PACKET_IDLE;
    end else if (discard && !completes_packet) begin
      packet <= PACKET_IDLE;
    end else if (record_held && done) begin
      packet <= PACKET_IDLE;
      if (is_head)
        packet <= PACKET_HEAD;
      else if (is_data1 && packet == PACKET_HEAD)
        packet <= PACKET_DATA1;
    end

    if (is_head) begin
      packet_template <= record[59];
      packet_class <= record[58:54];
      packet_row <= record[53:50];
      packet_low <= record[47:0];
    end
    if (is_data1)
      packet_middle <= record[55:0];
  end

  // Write request, raised once the band has drained and held until taken
  always_ff @(posedge clk) begin
    if (!rst_n)
      tmpl_pending <= 1'b0;
    else if (tmpl_pending)
      tmpl_pending <= !tmpl_ready;
    else
      tmpl_pending <= completes_packet && drained;
  end

  assign tmpl_valid = tmpl_pending;
  assign tmpl_addr = {packet_template, packet_class, packet_row};
  assign tmpl_data = {record[23:0], packet_middle, packet_low};

  // Configuration write
  assign config_write = is_config && drained;
  assign config_address = record[59:52];
  assign config_data = record[31:0];

  // Register banks, one clock gate per register. A gate also opens during reset to clear it.
  for (genvar k = 0; k < 6; k++) begin : g_coefficient
    logic gated_clk;
    logic [31:0] value;

    hrc_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (config_write && config_address == 8'(k))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk)
      value <= rst_n ? config_data : '0;

    assign coefficient[k] = value;
  end

  hrc_clock_gate u_swath_lines_gate (
    .clk(clk),
    .enable(!rst_n || (config_write && config_address == CFG_SWATH_LINES)),
    .test_enable(scan_en),
    .gated_clk(swath_lines_clk)
  );

  always_ff @(posedge swath_lines_clk)
    swath_lines <= rst_n ? config_data[15:0] : '0;

  // Partition disable
  // Loaded through a data enable on the free clock, so that it needs no gate of its own. A value
  // with all four bits set would leave no partition to score, so it is ignored.
  always_ff @(posedge clk) begin
    if (!rst_n)
      match_disable <= '0;
    else if (config_write && config_address == CFG_MATCH_DISABLE && config_data[3:0] != 4'hF)
      match_disable <= config_data[3:0];
  end

  for (genvar k = 0; k < 32; k++) begin : g_threshold
    logic gated_clk;
    logic [31:0] value;

    hrc_clock_gate u_gate (
      .clk(clk),
      .enable(!rst_n || (config_write && config_address == CFG_THRESHOLD_BASE + 8'(k))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk)
      value <= rst_n ? config_data : '0;

    assign threshold[k] = value;
  end

  assign map_a = coefficient[CFG_MAP_A[2:0]];
  assign map_b = coefficient[CFG_MAP_B[2:0]];
  assign map_c = coefficient[CFG_MAP_C[2:0]];
  assign map_d = coefficient[CFG_MAP_D[2:0]];
  assign col_offset = coefficient[CFG_COL_OFFSET[2:0]];
  assign row_offset = coefficient[CFG_ROW_OFFSET[2:0]];

  assign thr_nominal = threshold[thr_class][15:0];
  assign thr_failure = threshold[thr_class][31:16];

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

  // One record per cycle, and one action per record
  logic [6:0] record_kind;
  logic [3:0] record_action;

  assign record_kind = {is_clip, is_swath_base, is_config, is_head, is_data1, is_data2, is_flush};
  assign record_action = {clip_valid && clip_ready, config_write, is_flush && mapper_drained, tmpl_pending};

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) (record_kind & (record_kind - 7'd1)) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) (record_action & (record_action - 4'd1)) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !(tmpl_pending && !completes_packet));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !(config_write && !mapper_empty));

endmodule
