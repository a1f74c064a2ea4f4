// Simulation model of the single-port template macro; a write replaces the word
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];
  reg [127:0] word;

  // Stored bit error
  // +stored_bit_error=P,M,W,B picks macro g_template[M] of partition u_matchP. Bit B of word W
  // flips between each write of that word and its next read, as a weak cell would lose it once the
  // templates are loaded. The instance is found by its path, which a flattened netlist keeps in
  // the instance name.
  reg [8*160:1] path;
  reg [8*40:1]  setting;
  reg [8*16:1]  part;
  reg           error_here;
  reg           error_armed;
  integer       error_partition;
  integer       error_macro;
  integer       error_word;
  integer       error_bit;

  function has_part(input [8*160:1] text, input [8*16:1] piece, input integer length);
    integer index;
    begin
      has_part = 0;
      for (index = 0; index + 16 <= 160; index = index + 1)
        if (text[8*index+1 +: 8*16] << (8*(16-length)) == piece << (8*(16-length)))
          has_part = 1;
    end
  endfunction

  // Four decimal fields with commas between them, read by hand from the right-aligned text
  function read_setting(input [8*40:1] text);
    integer index;
    integer field;
    integer value [0:3];
    reg [7:0] character;
    begin
      field = 0;
      value[0] = 0;
      value[1] = 0;
      value[2] = 0;
      value[3] = 0;
      read_setting = 1;
      for (index = 39; index >= 0; index = index - 1) begin
        character = text[8*index+1 +: 8];
        if (character == ",")
          field = field + 1;
        else if (character >= "0" && character <= "9" && field < 4)
          value[field] = 10 * value[field] + (character - "0");
        else if (character != 0)
          read_setting = 0;
      end
      if (field != 3)
        read_setting = 0;
      error_partition = value[0];
      error_macro = value[1];
      error_word = value[2];
      error_bit = value[3];
    end
  endfunction

  initial begin
    error_here = 0;
    error_armed = 0;
    error_word = -1;
    error_bit = 0;
    $swrite(path, "%m");
    if ($value$plusargs("stored_bit_error=%s", setting) && read_setting(setting)) begin
      $swrite(part, "u_match%0d", error_partition);
      error_here = has_part(path, part, 8);
      $swrite(part, "g_template[%0d]", error_macro);
      error_here = error_here && has_part(path, part, 13);
    end
  end

  always @(posedge clk)
    if (ce_in) begin
      word = mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (error_here && addr_in == error_word)
          error_armed <= 1'b1;
      end else if (error_here && error_armed && addr_in == error_word) begin
        word[error_bit] = ~word[error_bit];
        mem[addr_in] <= word;
        error_armed <= 1'b0;
      end
      rd_out <= word;
    end

endmodule
