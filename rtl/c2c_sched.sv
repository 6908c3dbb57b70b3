// Schedule entry and compare registers

module c2c_sched (
  input  logic        clk,
  input  logic [1:0]  slice_position,
  input  logic [31:0] sched_in,
  output logic [31:0] sched_out,
  output logic [31:0] count
);

  logic [31:0] entry;
  logic [31:0] delay1;
  logic [31:0] delay2;

  // Register the count at the inner edge
  always_ff @(posedge clk) begin
    entry <= sched_in;
    delay1 <= entry;
    delay2 <= delay1;
  end

  assign sched_out = entry;

  // Pick the tap four cycles behind the spine. The outermost position
  // takes its input, which the next slice inward holds three cycles late.
  always_ff @(posedge clk) begin
    case (slice_position)
      2'd3: count <= sched_in;
      2'd2: count <= entry;
      2'd1: count <= delay1;
      default: count <= delay2;
    endcase
  end

endmodule
