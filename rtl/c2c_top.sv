// Lynton-C2C top

module c2c_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         sync_pulse,
  input  logic         scan_en,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out,

  // Slice 0
  input  logic         tx0_valid,
  input  logic         tx0_first,
  input  logic         tx0_reg,
  input  logic [255:0] tx0_data,
  output logic         rx0_valid,
  output logic         rx0_first,
  output logic         rx0_last,
  output logic         rx0_error,
  output logic         rx0_reg,
  output logic [255:0] rx0_data,
  input  logic         phy0_rx_clk,
  input  logic         phy0_rx_rst_n,
  input  logic [511:0] phy0_rx_data,
  input  logic         phy0_tx_clk,
  input  logic         phy0_tx_rst_n,
  output logic [511:0] phy0_tx_data,

  // Slice 1
  input  logic         tx1_valid,
  input  logic         tx1_first,
  input  logic         tx1_reg,
  input  logic [255:0] tx1_data,
  output logic         rx1_valid,
  output logic         rx1_first,
  output logic         rx1_last,
  output logic         rx1_error,
  output logic         rx1_reg,
  output logic [255:0] rx1_data,
  input  logic         phy1_rx_clk,
  input  logic         phy1_rx_rst_n,
  input  logic [511:0] phy1_rx_data,
  input  logic         phy1_tx_clk,
  input  logic         phy1_tx_rst_n,
  output logic [511:0] phy1_tx_data,

  // Slice 2
  input  logic         tx2_valid,
  input  logic         tx2_first,
  input  logic         tx2_reg,
  input  logic [255:0] tx2_data,
  output logic         rx2_valid,
  output logic         rx2_first,
  output logic         rx2_last,
  output logic         rx2_error,
  output logic         rx2_reg,
  output logic [255:0] rx2_data,
  input  logic         phy2_rx_clk,
  input  logic         phy2_rx_rst_n,
  input  logic [511:0] phy2_rx_data,
  input  logic         phy2_tx_clk,
  input  logic         phy2_tx_rst_n,
  output logic [511:0] phy2_tx_data,

  // Slice 3
  input  logic         tx3_valid,
  input  logic         tx3_first,
  input  logic         tx3_reg,
  input  logic [255:0] tx3_data,
  output logic         rx3_valid,
  output logic         rx3_first,
  output logic         rx3_last,
  output logic         rx3_error,
  output logic         rx3_reg,
  output logic [255:0] rx3_data,
  input  logic         phy3_rx_clk,
  input  logic         phy3_rx_rst_n,
  input  logic [511:0] phy3_rx_data,
  input  logic         phy3_tx_clk,
  input  logic         phy3_tx_rst_n,
  output logic [511:0] phy3_tx_data,

  // Slice 4
  input  logic         tx4_valid,
  input  logic         tx4_first,
  input  logic         tx4_reg,
  input  logic [255:0] tx4_data,
  output logic         rx4_valid,
  output logic         rx4_first,
  output logic         rx4_last,
  output logic         rx4_error,
  output logic         rx4_reg,
  output logic [255:0] rx4_data,
  input  logic         phy4_rx_clk,
  input  logic         phy4_rx_rst_n,
  input  logic [511:0] phy4_rx_data,
  input  logic         phy4_tx_clk,
  input  logic         phy4_tx_rst_n,
  output logic [511:0] phy4_tx_data,

  // Slice 5
  input  logic         tx5_valid,
  input  logic         tx5_first,
  input  logic         tx5_reg,
  input  logic [255:0] tx5_data,
  output logic         rx5_valid,
  output logic         rx5_first,
  output logic         rx5_last,
  output logic         rx5_error,
  output logic         rx5_reg,
  output logic [255:0] rx5_data,
  input  logic         phy5_rx_clk,
  input  logic         phy5_rx_rst_n,
  input  logic [511:0] phy5_rx_data,
  input  logic         phy5_tx_clk,
  input  logic         phy5_tx_rst_n,
  output logic [511:0] phy5_tx_data
);

  typedef struct packed {
    logic        valid;
    logic        first;
    logic [31:0] data;
  } ring_word_t;

  logic [31:0] sched_in [6];
  logic [31:0] sched_out [6];
  logic [31:0] sched_west;
  logic [31:0] sched_east;
  ring_word_t  fwd_in [6];
  ring_word_t  fwd_out [6];
  ring_word_t  ret_in [6];
  ring_word_t  ret_out [6];
  ring_word_t  spine_west_out;
  ring_word_t  spine_west_in;
  ring_word_t  spine_east_out;
  ring_word_t  spine_east_in;

  c2c_spine #(
    .SLICE_COUNT (6)
  ) u_spine (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .sync_pulse         (sync_pulse),
    .scan_en            (scan_en),
    .scan_in            (scan_in[18]),
    .scan_out           (scan_out[18]),
    .sched_west         (sched_west),
    .sched_east         (sched_east),
    .cfg_west_out_valid (spine_west_out.valid),
    .cfg_west_out_first (spine_west_out.first),
    .cfg_west_out_data  (spine_west_out.data),
    .cfg_west_in_valid  (spine_west_in.valid),
    .cfg_west_in_first  (spine_west_in.first),
    .cfg_west_in_data   (spine_west_in.data),
    .cfg_east_out_valid (spine_east_out.valid),
    .cfg_east_out_first (spine_east_out.first),
    .cfg_east_out_data  (spine_east_out.data),
    .cfg_east_in_valid  (spine_east_in.valid),
    .cfg_east_in_first  (spine_east_in.first),
    .cfg_east_in_data   (spine_east_in.data)
  );

  // Chain the west slices outward from the spine
  assign sched_in[2] = sched_west;
  assign fwd_in[2] = spine_west_out;
  for (genvar k = 0; k < 2; k++) begin : g_west
    assign sched_in[k] = sched_out[k+1];
    assign fwd_in[k] = fwd_out[k+1];
    assign ret_in[k+1] = ret_out[k];
  end

  // Turn the ring at the west end
  assign ret_in[0] = fwd_out[0];

  // Cross the spine through its ring register
  assign spine_west_in = ret_out[2];
  assign fwd_in[3] = spine_east_out;

  // Chain the east slices outward from the spine
  assign sched_in[3] = sched_east;
  for (genvar k = 4; k < 6; k++) begin : g_east
    assign sched_in[k] = sched_out[k-1];
    assign fwd_in[k] = fwd_out[k-1];
    assign ret_in[k-1] = ret_out[k];
  end

  // Turn the ring at the east end
  assign ret_in[5] = fwd_out[5];

  // Return to the decoder
  assign spine_east_in = ret_out[3];

  c2c_slice u_slice0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2:0]),
    .scan_out          (scan_out[2:0]),
    .slice_id          (3'd0),
    .slice_position    (2'd2),
    .tx_valid          (tx0_valid),
    .tx_first          (tx0_first),
    .tx_reg            (tx0_reg),
    .tx_data           (tx0_data),
    .rx_valid          (rx0_valid),
    .rx_first          (rx0_first),
    .rx_last           (rx0_last),
    .rx_error          (rx0_error),
    .rx_reg            (rx0_reg),
    .rx_data           (rx0_data),
    .phy_rx_clk        (phy0_rx_clk),
    .phy_rx_rst_n      (phy0_rx_rst_n),
    .phy_rx_data       (phy0_rx_data),
    .phy_tx_clk        (phy0_tx_clk),
    .phy_tx_rst_n      (phy0_tx_rst_n),
    .phy_tx_data       (phy0_tx_data),
    .sched_in          (sched_in[0]),
    .sched_out         (sched_out[0]),
    .cfg_fwd_in_valid  (fwd_in[0].valid),
    .cfg_fwd_in_first  (fwd_in[0].first),
    .cfg_fwd_in_data   (fwd_in[0].data),
    .cfg_fwd_out_valid (fwd_out[0].valid),
    .cfg_fwd_out_first (fwd_out[0].first),
    .cfg_fwd_out_data  (fwd_out[0].data),
    .cfg_ret_in_valid  (ret_in[0].valid),
    .cfg_ret_in_first  (ret_in[0].first),
    .cfg_ret_in_data   (ret_in[0].data),
    .cfg_ret_out_valid (ret_out[0].valid),
    .cfg_ret_out_first (ret_out[0].first),
    .cfg_ret_out_data  (ret_out[0].data)
  );

  c2c_slice u_slice1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:3]),
    .scan_out          (scan_out[5:3]),
    .slice_id          (3'd1),
    .slice_position    (2'd1),
    .tx_valid          (tx1_valid),
    .tx_first          (tx1_first),
    .tx_reg            (tx1_reg),
    .tx_data           (tx1_data),
    .rx_valid          (rx1_valid),
    .rx_first          (rx1_first),
    .rx_last           (rx1_last),
    .rx_error          (rx1_error),
    .rx_reg            (rx1_reg),
    .rx_data           (rx1_data),
    .phy_rx_clk        (phy1_rx_clk),
    .phy_rx_rst_n      (phy1_rx_rst_n),
    .phy_rx_data       (phy1_rx_data),
    .phy_tx_clk        (phy1_tx_clk),
    .phy_tx_rst_n      (phy1_tx_rst_n),
    .phy_tx_data       (phy1_tx_data),
    .sched_in          (sched_in[1]),
    .sched_out         (sched_out[1]),
    .cfg_fwd_in_valid  (fwd_in[1].valid),
    .cfg_fwd_in_first  (fwd_in[1].first),
    .cfg_fwd_in_data   (fwd_in[1].data),
    .cfg_fwd_out_valid (fwd_out[1].valid),
    .cfg_fwd_out_first (fwd_out[1].first),
    .cfg_fwd_out_data  (fwd_out[1].data),
    .cfg_ret_in_valid  (ret_in[1].valid),
    .cfg_ret_in_first  (ret_in[1].first),
    .cfg_ret_in_data   (ret_in[1].data),
    .cfg_ret_out_valid (ret_out[1].valid),
    .cfg_ret_out_first (ret_out[1].first),
    .cfg_ret_out_data  (ret_out[1].data)
  );

  c2c_slice u_slice2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[8:6]),
    .scan_out          (scan_out[8:6]),
    .slice_id          (3'd2),
    .slice_position    (2'd0),
    .tx_valid          (tx2_valid),
    .tx_first          (tx2_first),
    .tx_reg            (tx2_reg),
    .tx_data           (tx2_data),
    .rx_valid          (rx2_valid),
    .rx_first          (rx2_first),
    .rx_last           (rx2_last),
    .rx_error          (rx2_error),
    .rx_reg            (rx2_reg),
    .rx_data           (rx2_data),
    .phy_rx_clk        (phy2_rx_clk),
    .phy_rx_rst_n      (phy2_rx_rst_n),
    .phy_rx_data       (phy2_rx_data),
    .phy_tx_clk        (phy2_tx_clk),
    .phy_tx_rst_n      (phy2_tx_rst_n),
    .phy_tx_data       (phy2_tx_data),
    .sched_in          (sched_in[2]),
    .sched_out         (sched_out[2]),
    .cfg_fwd_in_valid  (fwd_in[2].valid),
    .cfg_fwd_in_first  (fwd_in[2].first),
    .cfg_fwd_in_data   (fwd_in[2].data),
    .cfg_fwd_out_valid (fwd_out[2].valid),
    .cfg_fwd_out_first (fwd_out[2].first),
    .cfg_fwd_out_data  (fwd_out[2].data),
    .cfg_ret_in_valid  (ret_in[2].valid),
    .cfg_ret_in_first  (ret_in[2].first),
    .cfg_ret_in_data   (ret_in[2].data),
    .cfg_ret_out_valid (ret_out[2].valid),
    .cfg_ret_out_first (ret_out[2].first),
    .cfg_ret_out_data  (ret_out[2].data)
  );

  c2c_slice u_slice3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:9]),
    .scan_out          (scan_out[11:9]),
    .slice_id          (3'd3),
    .slice_position    (2'd0),
    .tx_valid          (tx3_valid),
    .tx_first          (tx3_first),
    .tx_reg            (tx3_reg),
    .tx_data           (tx3_data),
    .rx_valid          (rx3_valid),
    .rx_first          (rx3_first),
    .rx_last           (rx3_last),
    .rx_error          (rx3_error),
    .rx_reg            (rx3_reg),
    .rx_data           (rx3_data),
    .phy_rx_clk        (phy3_rx_clk),
    .phy_rx_rst_n      (phy3_rx_rst_n),
    .phy_rx_data       (phy3_rx_data),
    .phy_tx_clk        (phy3_tx_clk),
    .phy_tx_rst_n      (phy3_tx_rst_n),
    .phy_tx_data       (phy3_tx_data),
    .sched_in          (sched_in[3]),
    .sched_out         (sched_out[3]),
    .cfg_fwd_in_valid  (fwd_in[3].valid),
    .cfg_fwd_in_first  (fwd_in[3].first),
    .cfg_fwd_in_data   (fwd_in[3].data),
    .cfg_fwd_out_valid (fwd_out[3].valid),
    .cfg_fwd_out_first (fwd_out[3].first),
    .cfg_fwd_out_data  (fwd_out[3].data),
    .cfg_ret_in_valid  (ret_in[3].valid),
    .cfg_ret_in_first  (ret_in[3].first),
    .cfg_ret_in_data   (ret_in[3].data),
    .cfg_ret_out_valid (ret_out[3].valid),
    .cfg_ret_out_first (ret_out[3].first),
    .cfg_ret_out_data  (ret_out[3].data)
  );

  c2c_slice u_slice4 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[14:12]),
    .scan_out          (scan_out[14:12]),
    .slice_id          (3'd4),
    .slice_position    (2'd1),
    .tx_valid          (tx4_valid),
    .tx_first          (tx4_first),
    .tx_reg            (tx4_reg),
    .tx_data           (tx4_data),
    .rx_valid          (rx4_valid),
    .rx_first          (rx4_first),
    .rx_last           (rx4_last),
    .rx_error          (rx4_error),
    .rx_reg            (rx4_reg),
    .rx_data           (rx4_data),
    .phy_rx_clk        (phy4_rx_clk),
    .phy_rx_rst_n      (phy4_rx_rst_n),
    .phy_rx_data       (phy4_rx_data),
    .phy_tx_clk        (phy4_tx_clk),
    .phy_tx_rst_n      (phy4_tx_rst_n),
    .phy_tx_data       (phy4_tx_data),
    .sched_in          (sched_in[4]),
    .sched_out         (sched_out[4]),
    .cfg_fwd_in_valid  (fwd_in[4].valid),
    .cfg_fwd_in_first  (fwd_in[4].first),
    .cfg_fwd_in_data   (fwd_in[4].data),
    .cfg_fwd_out_valid (fwd_out[4].valid),
    .cfg_fwd_out_first (fwd_out[4].first),
    .cfg_fwd_out_data  (fwd_out[4].data),
    .cfg_ret_in_valid  (ret_in[4].valid),
    .cfg_ret_in_first  (ret_in[4].first),
    .cfg_ret_in_data   (ret_in[4].data),
    .cfg_ret_out_valid (ret_out[4].valid),
    .cfg_ret_out_first (ret_out[4].first),
    .cfg_ret_out_data  (ret_out[4].data)
  );

  c2c_slice u_slice5 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[17:15]),
    .scan_out          (scan_out[17:15]),
    .slice_id          (3'd5),
    .slice_position    (2'd2),
    .tx_valid          (tx5_valid),
    .tx_first          (tx5_first),
    .tx_reg            (tx5_reg),
    .tx_data           (tx5_data),
    .rx_valid          (rx5_valid),
    .rx_first          (rx5_first),
    .rx_last           (rx5_last),
    .rx_error          (rx5_error),
    .rx_reg            (rx5_reg),
    .rx_data           (rx5_data),
    .phy_rx_clk        (phy5_rx_clk),
    .phy_rx_rst_n      (phy5_rx_rst_n),
    .phy_rx_data       (phy5_rx_data),
    .phy_tx_clk        (phy5_tx_clk),
    .phy_tx_rst_n      (phy5_tx_rst_n),
    .phy_tx_data       (phy5_tx_data),
    .sched_in          (sched_in[5]),
    .sched_out         (sched_out[5]),
    .cfg_fwd_in_valid  (fwd_in[5].valid),
    .cfg_fwd_in_first  (fwd_in[5].first),
    .cfg_fwd_in_data   (fwd_in[5].data),
    .cfg_fwd_out_valid (fwd_out[5].valid),
    .cfg_fwd_out_first (fwd_out[5].first),
    .cfg_fwd_out_data  (fwd_out[5].data),
    .cfg_ret_in_valid  (ret_in[5].valid),
    .cfg_ret_in_first  (ret_in[5].first),
    .cfg_ret_in_data   (ret_in[5].data),
    .cfg_ret_out_valid (ret_out[5].valid),
    .cfg_ret_out_first (ret_out[5].first),
    .cfg_ret_out_data  (ret_out[5].data)
  );


endmodule
