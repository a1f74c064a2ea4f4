// Asynchronous FIFO, 16 words of WIDTH bits, with Gray pointers and a reset handshake that empties it as a whole.
// A reset on either side blocks that side at once and raises its request, once the acknowledge of
// any earlier request has fallen. The other side then blocks too, clears its pointer and
// acknowledges, and the requester clears its own pointer as it drops the request. We let a side run
// again only after the other side's request and acknowledge have been low for three cycles, so both
// synchronized pointers read zero and no stale entry can be seen.
module hrc_cdc_fifo #(
  parameter int WIDTH = 64
) (
  input  logic        scan_en,

  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic        wr_full,
  output logic [4:0]  wr_used,
  output logic        wr_running,
  output logic        wr_remote_reset,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic        rd_ready,
  output logic        rd_running,
  output logic        rd_remote_reset
);

  localparam int DEPTH = 16;

  logic [4:0] wr_binary;
  logic [4:0] wr_gray;
  logic [4:0] rd_binary;
  logic [4:0] rd_gray;
  logic [4:0] wr_gray_synced;
  logic [4:0] rd_gray_synced;
  logic [4:0] rd_binary_synced;
  logic [4:0] wr_binary_next;
  logic [4:0] rd_binary_next;
  logic wr_request;
  logic wr_ack;
  logic wr_clear;
  logic rd_request;
  logic rd_ack;
  logic rd_clear;
  logic wr_request_synced;
  logic wr_ack_synced;
  logic rd_request_synced;
  logic rd_ack_synced;
  logic write;
  logic read;
  logic [WIDTH-1:0] entry [DEPTH];

  // Handshake, one state machine per side
  hrc_cdc_reset u_wr_reset (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .remote_request(rd_request_synced),
    .remote_ack(rd_ack_synced),
    .request(wr_request),
    .ack(wr_ack),
    .running(wr_running),
    .clear(wr_clear),
    .remote_reset(wr_remote_reset)
  );

  hrc_cdc_reset u_rd_reset (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .remote_request(wr_request_synced),
    .remote_ack(wr_ack_synced),
    .request(rd_request),
    .ack(rd_ack),
    .running(rd_running),
    .clear(rd_clear),
    .remote_reset(rd_remote_reset)
  );

  hrc_sync u_sync_wr_request (.clk(rd_clk), .d(wr_request), .q(wr_request_synced));
  hrc_sync u_sync_wr_ack     (.clk(rd_clk), .d(wr_ack),     .q(wr_ack_synced));
  hrc_sync u_sync_rd_request (.clk(wr_clk), .d(rd_request), .q(rd_request_synced));
  hrc_sync u_sync_rd_ack     (.clk(wr_clk), .d(rd_ack),     .q(rd_ack_synced));

  // Pointer crossings
  for (genvar b = 0; b < 5; b++) begin : g_pointer_sync
    hrc_sync u_wr (.clk(rd_clk), .d(wr_gray[b]), .q(wr_gray_synced[b]));
    hrc_sync u_rd (.clk(wr_clk), .d(rd_gray[b]), .q(rd_gray_synced[b]));
  end

  // Write side
  assign wr_full = !wr_running || wr_clear || wr_gray == {~rd_gray_synced[4:3], rd_gray_synced[2:0]};
  assign write = wr_valid && !wr_full;
  assign wr_binary_next = wr_binary + 5'd1;

  for (genvar b = 0; b < 5; b++) begin : g_gray_to_binary
    assign rd_binary_synced[b] = ^rd_gray_synced[4:b];
  end

  assign wr_used = wr_binary - rd_binary_synced;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Storage, one clock gate per entry
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] word;

    hrc_clock_gate u_gate (
      .clk(wr_clk),
      .enable(write && wr_binary[3:0] == 4'(k)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= wr_data;

    assign entry[k] = word;
  end

  // Read side, the mux select follows the synchronized write pointer
  assign rd_valid = rd_running && !rd_clear && rd_gray != wr_gray_synced;
  assign rd_data = entry[rd_binary[3:0]];
  assign read = rd_valid && rd_ready;
  assign rd_binary_next = rd_binary + 5'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (read) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // Check guards, one per side
  // From a random start the reset chain can give a short false pulse before the real reset, so the
  // checks wait for four reset edges in a row. These flops alone have a start value, and only the
  // checks read them, so synthesis removes them.
  logic [2:0] wr_reset_history = '0;
  logic       wr_checks_on = 1'b0;

  always_ff @(posedge wr_clk) begin
    wr_reset_history <= {wr_reset_history[1:0], !wr_rst_n};
    wr_checks_on <= wr_checks_on | (&wr_reset_history & !wr_rst_n);
  end

  logic [2:0] rd_reset_history = '0;
  logic       rd_checks_on = 1'b0;

  always_ff @(posedge rd_clk) begin
    rd_reset_history <= {rd_reset_history[1:0], !rd_rst_n};
    rd_checks_on <= rd_checks_on | (&rd_reset_history & !rd_rst_n);
  end

  // Pointer hazards
  assert property (@(posedge wr_clk) disable iff (wr_rst_n !== 1'b1 || wr_checks_on !== 1'b1) wr_used <= 5'd16 || !wr_running);
  assert property (@(posedge rd_clk) disable iff (rd_rst_n !== 1'b1 || rd_checks_on !== 1'b1) !(read && !rd_running));

endmodule
