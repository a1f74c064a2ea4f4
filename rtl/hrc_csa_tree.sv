// Wallace tree of 3:2 compressors, reducing ROWS (at least three) addends to a sum and a carry row
module hrc_csa_tree #(
  parameter int ROWS = 16,
  parameter int WIDTH = 20
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:1] carry
);

  // Every level turns each group of three rows into two
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_at(level);
    localparam int ADDERS = IN_ROWS / 3;
    localparam int OUT_ROWS = IN_ROWS - ADDERS;

    logic [IN_ROWS-1:0][WIDTH-1:0] in_rows;
    logic [OUT_ROWS-1:0][WIDTH-1:0] out_rows;

    if (level == 0) begin : g_first
      assign in_rows = rows;
    end else begin : g_next
      assign in_rows = g_level[level-1].out_rows;
    end

    for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = in_rows[3*adder];
      assign b = in_rows[3*adder+1];
      assign c = in_rows[3*adder+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign out_rows[2*adder] = a ^ b ^ c;
      assign out_rows[2*adder+1] = {majority, 1'b0};
    end

    for (genvar spare = 0; spare < IN_ROWS - 3 * ADDERS; spare++) begin : g_spare
      assign out_rows[2*ADDERS+spare] = in_rows[3*ADDERS+spare];
    end
  end

  // Bit 0 of the last carry row is always zero
  assign sum = g_level[LEVELS-1].out_rows[0];
  assign carry = g_level[LEVELS-1].out_rows[1][WIDTH-1:1];

endmodule
