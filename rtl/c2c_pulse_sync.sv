// Event pulse crossing

module c2c_pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_toggle;
  logic dst_toggle_seen;

  // Turn each source pulse into a level change
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_toggle <= 1'b0;
    end else if (src_pulse) begin
      src_toggle <= ~src_toggle;
    end
  end

  c2c_sync u_sync (
    .clk (dst_clk),
    .d   (src_toggle),
    .q   (dst_toggle)
  );

  // Detect each level change on the far side
  always_ff @(posedge dst_clk) begin
    dst_toggle_seen <= dst_toggle;
  end

  assign dst_pulse = dst_rst_n & (dst_toggle ^ dst_toggle_seen);

endmodule
