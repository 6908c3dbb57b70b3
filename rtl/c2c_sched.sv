// Schedule entry and compare registers

module c2c_sched
  import c2c_pkg::*;
(
  input  logic        clk,
  input  logic [2:0]  slice_id,
  input  logic [31:0] sched_in,
  output logic [31:0] sched_out,
  output logic [31:0] count
);

  logic [1:0]  position;
  logic [31:0] entry;
  logic [31:0] delay1;
  logic [31:0] delay2;

  // Derive the position from the spine
  always_comb begin
    if (slice_id >= 3'(SLICE_COUNT / 2)) begin
      position = 2'(slice_id - 3'(SLICE_COUNT / 2));
    end else begin
      position = 2'(3'(SLICE_COUNT / 2 - 1) - slice_id);
    end
  end

  // Register the count at the inner edge
  always_ff @(posedge clk) begin
    entry <= sched_in;
    delay1 <= entry;
    delay2 <= delay1;
  end

  assign sched_out = entry;

  // Pick the tap four cycles behind the spine
  always_ff @(posedge clk) begin
    case (position)
      2'd2: count <= entry;
      2'd1: count <= delay1;
      default: count <= delay2;
    endcase
  end

endmodule
