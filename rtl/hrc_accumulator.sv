// Window accumulator: adds a sum and carry row per row of the window, starting from INITIAL
module hrc_accumulator #(
  parameter int WIDTH = 24,
  parameter int INPUT_WIDTH = 20,
  parameter logic [WIDTH-1:0] INITIAL = '0
) (
  input  logic clk,
  input  logic enable,
  input  logic first,
  input  logic [INPUT_WIDTH-1:0] sum,
  input  logic [INPUT_WIDTH-1:0] carry,
  output logic [WIDTH-1:0] total
);

  logic [WIDTH-1:0] base;
  logic [WIDTH-1:0] addend_sum;
  logic [WIDTH-1:0] addend_carry;
  logic [WIDTH-1:0] merged_sum;
  logic [WIDTH-1:0] merged_carry;

  assign base = first ? INITIAL : total;
  assign addend_sum = WIDTH'(sum);
  assign addend_carry = WIDTH'(carry);

  // One 3:2 level, then the only carry-propagate adder
  assign merged_sum = base ^ addend_sum ^ addend_carry;
  assign merged_carry = {(base[WIDTH-2:0] & addend_sum[WIDTH-2:0]) | (base[WIDTH-2:0] & addend_carry[WIDTH-2:0]) | (addend_sum[WIDTH-2:0] & addend_carry[WIDTH-2:0]), 1'b0};

  always_ff @(posedge clk)
    if (enable)
      total <= merged_sum + merged_carry;

endmodule
