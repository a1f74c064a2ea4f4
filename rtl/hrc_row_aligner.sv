// Row aligner of one slot.
// A granted word is captured in the slot's register of its bank one cycle after the grant. When a
// row's last word is in, the three words are put in order by the row's first bank and shifted by
// col mod 8 into the row register, which drives the partition's row bus. Template data for a
// broadcast write is loaded through the same register.
module hrc_row_aligner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       read_grant,
  input  logic [7:0][63:0] bank_read_data,
  input  logic             align_valid,
  input  logic [7:0]       align_first,
  input  logic [2:0]       align_shift,
  input  logic             template_load,
  input  logic [127:0]     template_data,
  output logic             row_valid,
  output logic [127:0]     row_data
);

  logic [7:0]       capture_enable;
  logic [7:0][63:0] capture;
  logic             order_valid;
  logic [7:0]       order_first;
  logic [2:0]       order_shift;
  logic [2:0][63:0] words;
  logic [191:0]     concatenation;
  logic [127:0]     aligned;

  // Bank read into the capture registers
  always_ff @(posedge clk) begin
    capture_enable <= read_grant;
    for (int b = 0; b < 8; b++)
      if (capture_enable[b])
        capture[b] <= bank_read_data[b];
  end

  // Wait for the row's last word
  always_ff @(posedge clk) begin
    if (!rst_n)
      order_valid <= 1'b0;
    else
      order_valid <= align_valid;
  end

  always_ff @(posedge clk) begin
    order_first <= align_first;
    order_shift <= align_shift;
  end

  // Word order and byte shift
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      words[k] = '0;
      for (int b = 0; b < 8; b++)
        words[k] = words[k] | ({64{order_first[b]}} & capture[(b + k) % 8]);
    end
  end

  assign concatenation = {words[2], words[1], words[0]};
  assign aligned = concatenation[{2'b00, order_shift, 3'b000} +: 128];

  // Row register
  always_ff @(posedge clk) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= order_valid;
  end

  always_ff @(posedge clk) begin
    if (template_load)
      row_data <= template_data;
    else if (order_valid)
      row_data <= aligned;
  end

  always_ff @(posedge clk)
    if (rst_n)
      row_or_template: assert (!(order_valid && template_load));

endmodule
