// Transmit path

module c2c_tx_path
  import c2c_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 tx_valid,
  input  logic                 tx_first,
  input  logic                 tx_reg,
  input  logic [BEAT_BITS-1:0] tx_data,
  input  logic [31:0]          count,
  input  logic [31:0]          tx_offset,
  output logic                 acc_valid,
  output logic [63:0]          acc_data,
  output logic                 ev_tx_drop,
  output logic                 tx_open,
  input  logic                 tx_clk,
  input  logic                 tx_rst_n,
  output logic [WORD_BITS-1:0] phy_tx_data
);

  logic                 buffer_open;
  logic [3:0]           read_count;
  logic                 beat_valid;
  logic [3:0]           beat_index;
  logic [BEAT_BITS-1:0] beat_data;
  logic [31:0]          beat_crc;
  logic [31:0]          beat_tag;
  logic [7:0]           beat_sequence;
  logic                 message_valid;
  logic [2:0]           message_index;
  logic [MSG_BITS-1:0]  message_data;
  logic                 coded_valid;
  logic [2:0]           coded_index;
  logic [WORD_BITS-1:0] coded_data;
  logic                 we;
  logic [5:0]           waddr;
  logic [WORD_BITS-1:0] wdata;
  logic                 re;
  logic [5:0]           raddr;
  logic [WORD_BITS-1:0] rdata;
  logic [3:0]           write_gray;
  logic [3:0]           read_gray;
  logic                 core_req;
  logic                 core_ack;
  logic                 word_req;
  logic                 word_ack;

  // Stage 1, input register and access split
  c2c_tx_input u_input (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tx_valid      (tx_valid),
    .tx_first      (tx_first),
    .tx_reg        (tx_reg),
    .tx_data       (tx_data),
    .count         (count),
    .tx_offset     (tx_offset),
    .buffer_open   (buffer_open),
    .read_count    (read_count),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .beat_crc      (beat_crc),
    .beat_tag      (beat_tag),
    .beat_sequence (beat_sequence),
    .acc_valid     (acc_valid),
    .acc_data      (acc_data),
    .ev_tx_drop    (ev_tx_drop)
  );

  // Stage 2, header, gearbox and CRC-32
  c2c_tx_framer u_framer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .beat_crc      (beat_crc),
    .beat_tag      (beat_tag),
    .beat_sequence (beat_sequence),
    .word_valid    (message_valid),
    .word_index    (message_index),
    .word_data     (message_data)
  );

  // Stage 3, parity
  c2c_rs_encode u_encode (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .in_valid  (message_valid),
    .in_index  (message_index),
    .in_data   (message_data),
    .out_valid (coded_valid),
    .out_index (coded_index),
    .out_data  (coded_data)
  );

  // Stage 4, scrambling and buffer write
  c2c_tx_writer u_writer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .in_valid    (coded_valid),
    .in_index    (coded_index),
    .in_data     (coded_data),
    .we          (we),
    .waddr       (waddr),
    .wdata       (wdata),
    .write_gray  (write_gray),
    .read_gray   (read_gray),
    .core_req    (core_req),
    .core_ack    (core_ack),
    .word_req    (word_req),
    .word_ack    (word_ack),
    .buffer_open (buffer_open),
    .read_count  (read_count)
  );

  assign tx_open = buffer_open;

  c2c_tx_buffer u_buffer (
    .wclk   (core_clk),
    .wrst_n (core_rst_n),
    .we     (we),
    .waddr  (waddr),
    .wdata  (wdata),
    .rclk   (tx_clk),
    .rrst_n (tx_rst_n),
    .re     (re),
    .raddr  (raddr),
    .rdata  (rdata),
    .scan_en (scan_en)
  );

  // Stages 5 and 6, word side
  c2c_tx_sender u_sender (
    .clk         (tx_clk),
    .rst_n       (tx_rst_n),
    .write_gray  (write_gray),
    .read_gray   (read_gray),
    .core_req    (core_req),
    .core_ack    (core_ack),
    .word_req    (word_req),
    .word_ack    (word_ack),
    .re          (re),
    .raddr       (raddr),
    .rdata       (rdata),
    .phy_tx_data (phy_tx_data)
  );

endmodule
