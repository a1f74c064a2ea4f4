// Round-robin pick with a one-hot pointer, flat two-level logic
module hrc_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] pointer,
  output logic [WIDTH-1:0] grant
);

  // Requester j is ahead of i when the pointer does not lie between them
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      logic blocked;
      logic pointer_seen;
      blocked = 1'b0;
      pointer_seen = pointer[i];
      for (int k = 1; k < WIDTH; k++) begin
        blocked = blocked | (request[(i - k + WIDTH) % WIDTH] & ~pointer_seen);
        pointer_seen = pointer_seen | pointer[(i - k + WIDTH) % WIDTH];
      end
      grant[i] = request[i] & ~blocked;
    end
  end

endmodule
