// Receive path of one slice, link and release as the slice connects them

module c2c_rx_path
  import c2c_pkg::*;
(
  input  logic                 rx_clk,
  input  logic                 rx_rst_n,
  input  logic [WORD_BITS-1:0] phy_rx_data,
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic [31:0]          count,
  input  logic [31:0]          rx_offset,
  input  logic                 rsp_valid,
  input  logic [63:0]          rsp_data,
  output logic                 rsp_taken,
  output logic                 rx_valid,
  output logic                 rx_first,
  output logic                 rx_last,
  output logic                 rx_error,
  output logic                 rx_reg,
  output logic [BEAT_BITS-1:0] rx_data,
  output logic                 ev_late,
  output logic                 ev_early,
  output logic                 ev_bad_header,
  output logic                 ev_full,
  output logic                 ev_abort,
  output logic                 ev_corrected,
  output logic                 ev_error,
  output logic                 ev_gap,
  output logic                 rx_locked,
  output logic                 rx_open
);

  logic                 word_valid;
  logic [2:0]           word_index;
  logic [WORD_BITS-1:0] word_data;
  logic                 frame_abort;
  logic                 locked;

  c2c_rx_link u_rx_link (
    .clk         (rx_clk),
    .rst_n       (rx_rst_n),
    .phy_rx_data (phy_rx_data),
    .word_valid  (word_valid),
    .word_index  (word_index),
    .word_data   (word_data),
    .frame_abort (frame_abort),
    .locked      (locked)
  );

  c2c_rx_release u_rx_rel (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .word_valid    (word_valid),
    .word_index    (word_index),
    .word_data     (word_data),
    .frame_abort   (frame_abort),
    .locked        (locked),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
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

endmodule
