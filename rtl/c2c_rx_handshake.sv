// Receive buffer reset handshake, one side

module c2c_rx_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_request,
  input  logic peer_acknowledge,
  input  logic peer_down,
  input  logic permit,
  output logic request,
  output logic acknowledge,
  output logic down,
  output logic clear,
  output logic open,
  output logic peer_down_seen
);

  logic seen_request;
  logic seen_acknowledge;
  logic seen_down;
  logic clearing;

  c2c_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk (clk),
    .d   ({peer_down, peer_acknowledge, peer_request}),
    .q   ({seen_down, seen_acknowledge, seen_request})
  );

  // Request a clear of the far side after every reset
  // The request waits for the far acknowledge to read low first, so that an
  // acknowledge left over from before the reset is never taken for this one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      down <= 1'b1;
    end else if (down && !request && !seen_acknowledge) begin
      request <= 1'b1;
    end else if (request && seen_acknowledge) begin
      request <= 1'b0;
      down <= 1'b0;
    end
  end

  // Clear this side when the far side requests it
  // The acknowledge follows the clear by one cycle, so that the far side never
  // sees the acknowledge ahead of the cleared frame count.
  assign clear = seen_request && !acknowledge && !clearing && permit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      clearing <= clear;
      if (clearing) begin
        acknowledge <= 1'b1;
      end else if (!seen_request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign open = !down && !acknowledge && !clearing && !seen_request && !seen_down;
  assign peer_down_seen = seen_down;

endmodule
