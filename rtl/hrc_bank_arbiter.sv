// Read arbiter of one frame bank.
// Each cycle it grants one read to a window slot: an older open row wins over a younger one, and
// among rows of the same age the slots take turns from a pointer that moves past the last winner.
// The grant is one-hot and selects the read address straight into the bank's address pins.
module hrc_bank_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      older_request,
  input  logic [3:0]      younger_request,
  input  logic [3:0][6:0] older_address,
  input  logic [3:0][6:0] younger_address,
  output logic [3:0]      older_grant,
  output logic [3:0]      younger_grant,
  output logic            read_enable,
  output logic [6:0]      read_address
);

  logic [3:0] pointer;
  logic [3:0] older_pick;
  logic [3:0] younger_pick;
  logic       any_older;

  hrc_round_robin #(.WIDTH(4)) u_older (
    .request(older_request),
    .pointer(pointer),
    .grant(older_pick)
  );

  hrc_round_robin #(.WIDTH(4)) u_younger (
    .request(younger_request),
    .pointer(pointer),
    .grant(younger_pick)
  );

  assign any_older = |older_request;
  assign older_grant = older_pick;
  assign younger_grant = any_older ? 4'd0 : younger_pick;
  assign read_enable = any_older | (|younger_request);

  // Address select
  always_comb begin
    read_address = '0;
    for (int s = 0; s < 4; s++)
      read_address = read_address
                   | ({7{older_grant[s]}} & older_address[s])
                   | ({7{younger_grant[s]}} & younger_address[s]);
  end

  // Pointer moves past the winner
  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer <= 4'b0001;
    else if (read_enable)
      pointer <= {older_grant[2:0] | younger_grant[2:0], older_grant[3] | younger_grant[3]};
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

  // One-hot grant and pointer
  logic [7:0] grant;

  assign grant = {older_grant, younger_grant};

  always_ff @(posedge clk)
    if (rst_n && checks_on) begin
      grant_one_hot: assert ((grant & (grant - 8'd1)) == 8'd0);
      grant_when_requested: assert (read_enable == (grant != 8'd0));
      grant_only_requested: assert (((older_grant & ~older_request) | (younger_grant & ~younger_request)) == 4'd0);
      pointer_one_hot: assert (pointer != 4'd0 && (pointer & (pointer - 4'd1)) == 4'd0);
    end

endmodule
