// Link slice

module c2c_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out,
  input  logic [2:0]   slice_id,
  input  logic [1:0]   slice_position,

  // Streams
  input  logic         tx_valid,
  input  logic         tx_first,
  input  logic         tx_reg,
  input  logic [255:0] tx_data,
  output logic         rx_valid,
  output logic         rx_first,
  output logic         rx_last,
  output logic         rx_error,
  output logic         rx_reg,
  output logic [255:0] rx_data,

  // PHY
  input  logic         phy_rx_clk,
  input  logic         phy_rx_rst_n,
  input  logic [511:0] phy_rx_data,
  input  logic         phy_tx_clk,
  input  logic         phy_tx_rst_n,
  output logic [511:0] phy_tx_data,

  // Schedule count
  input  logic [31:0]  sched_in,
  output logic [31:0]  sched_out,

  // Configuration ring
  input  logic         cfg_fwd_in_valid,
  input  logic         cfg_fwd_in_first,
  input  logic [31:0]  cfg_fwd_in_data,
  output logic         cfg_fwd_out_valid,
  output logic         cfg_fwd_out_first,
  output logic [31:0]  cfg_fwd_out_data,
  input  logic         cfg_ret_in_valid,
  input  logic         cfg_ret_in_first,
  input  logic [31:0]  cfg_ret_in_data,
  output logic         cfg_ret_out_valid,
  output logic         cfg_ret_out_first,
  output logic [31:0]  cfg_ret_out_data
);

  logic         core_rst_sync_n;
  logic         rx_rst_sync_n;
  logic         tx_rst_sync_n;
  logic [31:0]  count;
  logic [31:0]  rx_offset;
  logic [31:0]  tx_offset;

  logic         word_valid;
  logic [2:0]   word_index;
  logic [511:0] word_data;
  logic         frame_abort;
  logic         locked;

  logic         acc_valid;
  logic [63:0]  acc_data;
  logic         rsp_valid;
  logic [63:0]  rsp_data;
  logic         rsp_taken;

  logic         reg_read;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  logic         ev_late;
  logic         ev_early;
  logic         ev_bad_header;
  logic         ev_full;
  logic         ev_abort;
  logic         ev_corrected;
  logic         ev_error;
  logic         ev_gap;
  logic         ev_tx_drop;
  logic         ev_reg_drop;
  logic         rx_locked;
  logic         rx_open;
  logic         tx_open;

  // Synchronize each reset to its clock
  c2c_reset_sync u_core_rst (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_n    (core_rst_sync_n)
  );

  c2c_reset_sync u_rx_rst (
    .clk      (phy_rx_clk),
    .rst_n_in (phy_rx_rst_n),
    .rst_n    (rx_rst_sync_n)
  );

  c2c_reset_sync u_tx_rst (
    .clk      (phy_tx_clk),
    .rst_n_in (phy_tx_rst_n),
    .rst_n    (tx_rst_sync_n)
  );

  c2c_sched u_sched (
    .clk            (core_clk),
    .slice_position (slice_position),
    .sched_in       (sched_in),
    .sched_out      (sched_out),
    .count          (count)
  );

  // Receive path
  c2c_rx_link u_rx_link (
    .clk         (phy_rx_clk),
    .rst_n       (rx_rst_sync_n),
    .scan_en     (scan_en),
    .phy_rx_data (phy_rx_data),
    .word_valid  (word_valid),
    .word_index  (word_index),
    .word_data   (word_data),
    .frame_abort (frame_abort),
    .locked      (locked)
  );

  c2c_rx_release u_rx_rel (
    .rx_clk        (phy_rx_clk),
    .rx_rst_n      (rx_rst_sync_n),
    .word_valid    (word_valid),
    .word_index    (word_index),
    .word_data     (word_data),
    .frame_abort   (frame_abort),
    .locked        (locked),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .count         (count),
    .rx_offset     (rx_offset),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_taken     (rsp_taken),
    .rx_valid      (rx_valid),
    .rx_first      (rx_first),
    .rx_last       (rx_last),
    .rx_error      (rx_error),
    .rx_reg        (rx_reg),
    .rx_data       (rx_data),
    .ev_late       (ev_late),
    .ev_early      (ev_early),
    .ev_bad_header (ev_bad_header),
    .ev_full       (ev_full),
    .ev_abort      (ev_abort),
    .ev_corrected  (ev_corrected),
    .ev_error      (ev_error),
    .ev_gap        (ev_gap),
    .rx_locked     (rx_locked),
    .rx_open       (rx_open)
  );

  // Transmit path
  c2c_tx_path u_tx (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .scan_en     (scan_en),
    .tx_valid    (tx_valid),
    .tx_first    (tx_first),
    .tx_reg      (tx_reg),
    .tx_data     (tx_data),
    .count       (count),
    .tx_offset   (tx_offset),
    .acc_valid   (acc_valid),
    .acc_data    (acc_data),
    .ev_tx_drop  (ev_tx_drop),
    .tx_open     (tx_open),
    .tx_clk      (phy_tx_clk),
    .tx_rst_n    (tx_rst_sync_n),
    .phy_tx_data (phy_tx_data)
  );

  // Configuration ring and registers
  c2c_ring_node u_ring (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .slice_id          (slice_id),
    .cfg_fwd_in_valid  (cfg_fwd_in_valid),
    .cfg_fwd_in_first  (cfg_fwd_in_first),
    .cfg_fwd_in_data   (cfg_fwd_in_data),
    .cfg_fwd_out_valid (cfg_fwd_out_valid),
    .cfg_fwd_out_first (cfg_fwd_out_first),
    .cfg_fwd_out_data  (cfg_fwd_out_data),
    .cfg_ret_in_valid  (cfg_ret_in_valid),
    .cfg_ret_in_first  (cfg_ret_in_first),
    .cfg_ret_in_data   (cfg_ret_in_data),
    .cfg_ret_out_valid (cfg_ret_out_valid),
    .cfg_ret_out_first (cfg_ret_out_first),
    .cfg_ret_out_data  (cfg_ret_out_data),
    .acc_valid         (acc_valid),
    .acc_data          (acc_data),
    .ev_reg_drop       (ev_reg_drop),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .rsp_taken         (rsp_taken),
    .reg_read          (reg_read),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error)
  );

  c2c_regs u_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .reg_read      (reg_read),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .ev_late       (ev_late),
    .ev_early      (ev_early),
    .ev_bad_header (ev_bad_header),
    .ev_full       (ev_full),
    .ev_abort      (ev_abort),
    .ev_corrected  (ev_corrected),
    .ev_error      (ev_error),
    .ev_gap        (ev_gap),
    .ev_tx_drop    (ev_tx_drop),
    .ev_reg_drop   (ev_reg_drop),
    .rx_locked     (rx_locked),
    .rx_open       (rx_open),
    .tx_open       (tx_open),
    .rx_offset     (rx_offset),
    .tx_offset     (tx_offset)
  );

  // Tie off scan until it is stitched after synthesis
  assign scan_out = '0;

endmodule
