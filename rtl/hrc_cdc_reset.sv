// One side of the CDC FIFO reset handshake
module hrc_cdc_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic remote_request,
  input  logic remote_ack,
  output logic request,
  output logic ack,
  output logic running,
  output logic clear,
  output logic remote_reset
);

  // One-hot, so request is a plain flop output into the other domain
  typedef enum logic [3:0] {
    RUN     = 4'b0001,
    ARM     = 4'b0010,
    REQUEST = 4'b0100,
    WAIT    = 4'b1000
  } state_t;

  state_t state;
  state_t state_next;
  logic [1:0] settle_count;
  logic remote_request_last;
  logic remote_ack_last;
  logic settled;

  assign settled = settle_count == 2'd3;

  // Next state
  always_comb begin
    state_next = state;
    unique case (state)
      RUN:     if (remote_request) state_next = WAIT;
      ARM:     if (!remote_ack) state_next = REQUEST;
      REQUEST: if (rst_n && remote_ack) state_next = WAIT;
      WAIT:    if (!remote_request && !remote_ack && !ack && settled) state_next = RUN;
      default: state_next = ARM;
    endcase
    if (!rst_n && (state == RUN || state == WAIT)) state_next = ARM;
  end

  // Pointer clear at the same edge as the request falls, so the other side sees both together
  assign clear = state_next == WAIT && state != WAIT;

  always_ff @(posedge clk) begin
    state <= state_next;
    remote_request_last <= remote_request;
    remote_ack_last <= remote_ack;

    if (!rst_n || remote_request != remote_request_last || remote_ack != remote_ack_last
        || state_next != state)
      settle_count <= '0;
    else if (!settled)
      settle_count <= settle_count + 2'd1;

    ack <= remote_request && (state == REQUEST || state == WAIT) && state_next != ARM;

    remote_reset <= remote_request && !remote_request_last;
  end

  assign request = state[2];
  assign running = state[0];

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

  // Handshake order
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !ack || state == REQUEST || state == WAIT);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !(state == ARM && state_next == WAIT));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_on !== 1'b1) !(state == RUN && remote_ack && !remote_request));

endmodule
