// Class and thresholds of the windows between descriptor and score, oldest first
module hrc_class_queue (
  input  logic clk,
  input  logic reset,
  input  logic push,
  input  logic [4:0] push_class,
  input  logic [15:0] push_thr_nominal,
  input  logic [15:0] push_thr_failure,
  input  logic pop,
  output logic [4:0] newest_class,
  output logic [15:0] head_thr_nominal,
  output logic [15:0] head_thr_failure,
  output logic full,
  output logic empty
);

  localparam int DEPTH = hrc_pkg::WINDOWS_PER_PARTITION;

  logic [DEPTH-1:0][4:0] classes;
  logic [DEPTH-1:0][15:0] thr_nominal;
  logic [DEPTH-1:0][15:0] thr_failure;
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] count;

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push)
        write_index <= write_index + 2'd1;
      if (pop)
        read_index <= read_index + 2'd1;
      if (push && !pop)
        count <= count + 3'd1;
      else if (pop && !push)
        count <= count - 3'd1;
    end
  end

  // Entries
  always_ff @(posedge clk)
    if (push) begin
      classes[write_index] <= push_class;
      thr_nominal[write_index] <= push_thr_nominal;
      thr_failure[write_index] <= push_thr_failure;
    end

  assign newest_class = classes[write_index - 2'd1];
  assign head_thr_nominal = thr_nominal[read_index];
  assign head_thr_failure = thr_failure[read_index];
  assign full = count == 3'(DEPTH);
  assign empty = count == '0;

endmodule
