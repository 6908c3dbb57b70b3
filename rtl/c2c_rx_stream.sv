// Receive stream output register

module c2c_rx_stream
  import c2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 beat_valid,
  input  logic                 beat_first,
  input  logic                 beat_last,
  input  logic                 beat_error,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 rsp_valid,
  input  logic [63:0]          rsp_data,
  output logic                 rsp_taken,
  output logic                 rx_valid,
  output logic                 rx_first,
  output logic                 rx_last,
  output logic                 rx_error,
  output logic                 rx_reg,
  output logic [BEAT_BITS-1:0] rx_data
);

  logic take;

  // Send a response only in a cycle without a vector beat
  // The response is still offered in the cycle after it was taken, because
  // its source drops it only on seeing rsp_taken, so that cycle is skipped.
  assign take = rsp_valid && !beat_valid && !rsp_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_first <= 1'b0;
      rx_last <= 1'b0;
      rx_error <= 1'b0;
      rx_reg <= 1'b0;
      rx_data <= '0;
      rsp_taken <= 1'b0;
    end else begin
      rx_valid <= beat_valid || take;
      rx_first <= beat_first;
      rx_last <= beat_last;
      rx_error <= beat_error;
      rx_reg <= take;
      rsp_taken <= take;
      if (beat_valid) begin
        rx_data <= beat_data;
      end else if (take) begin
        rx_data <= {192'd0, rsp_data};
      end else begin
        rx_data <= '0;
      end
    end
  end

endmodule
