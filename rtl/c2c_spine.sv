// Spine

module c2c_spine #(
  parameter int SLICE_COUNT
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sync_pulse,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,
  output logic [31:0] sched_west,
  output logic [31:0] sched_east,
  output logic        cfg_west_out_valid,
  output logic        cfg_west_out_first,
  output logic [31:0] cfg_west_out_data,
  input  logic        cfg_west_in_valid,
  input  logic        cfg_west_in_first,
  input  logic [31:0] cfg_west_in_data,
  output logic        cfg_east_out_valid,
  output logic        cfg_east_out_first,
  output logic [31:0] cfg_east_out_data,
  input  logic        cfg_east_in_valid,
  input  logic        cfg_east_in_first,
  input  logic [31:0] cfg_east_in_data
);

  logic        rst_n;
  logic [31:0] sync_load;

  c2c_reset_sync u_rst (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_n    (rst_n)
  );

  c2c_spine_counter u_counter (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .sync_pulse (sync_pulse),
    .sync_load  (sync_load),
    .count_west (sched_west),
    .count_east (sched_east)
  );

  // Pass the ring across the spine
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_east_out_valid <= 1'b0;
      cfg_east_out_first <= 1'b0;
    end else begin
      cfg_east_out_valid <= cfg_west_in_valid;
      cfg_east_out_first <= cfg_west_in_first;
    end
    cfg_east_out_data <= cfg_west_in_data;
  end

  c2c_decoder #(
    .SLICE_COUNT (SLICE_COUNT)
  ) u_decoder (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .count          (sched_west),
    .sync_load      (sync_load),
    .ring_in_valid  (cfg_east_in_valid),
    .ring_in_first  (cfg_east_in_first),
    .ring_in_data   (cfg_east_in_data),
    .ring_out_valid (cfg_west_out_valid),
    .ring_out_first (cfg_west_out_first),
    .ring_out_data  (cfg_west_out_data)
  );

  // Tie off scan until it is stitched after synthesis
  assign scan_out = 1'b0;

endmodule
