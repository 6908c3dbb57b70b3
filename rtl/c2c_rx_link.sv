// Receive link, word clock stages 1 to 7

module c2c_rx_link
  import c2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [WORD_BITS-1:0] phy_rx_data,
  output logic                 word_valid,
  output logic [2:0]           word_index,
  output logic [WORD_BITS-1:0] word_data,
  output logic                 frame_abort,
  output logic                 locked
);

  logic [WORD_BITS-1:0]  held_word;
  logic [LANES-1:0]      marker;
  logic                  relock;
  logic                  relock_unproven;
  logic [WORD_BITS-1:0]  deskew_word;
  logic [LANES-1:0][4:0] lane_count;
  logic                  aligned;
  logic                  frame_valid;
  logic [2:0]            frame_index;
  logic                  framer_abort;
  logic                  header_done;
  logic                  header_bad;
  logic                  frame_done;
  logic                  frame_bad;
  logic [WORD_BITS-1:0]  frame_word;
  logic                  decode_valid;
  logic [2:0]            decode_index;
  logic                  decode_abort;
  logic [MSG_BITS-1:0]   decode_message;
  logic [3:0]            decode_corrected;
  logic [3:0]            decode_uncorrectable;

  c2c_rx_lane_in u_lane_in (
    .clk         (clk),
    .phy_rx_data (phy_rx_data),
    .word        (held_word),
    .marker      (marker)
  );

  c2c_rx_deskew u_deskew (
    .clk         (clk),
    .rst_n       (rst_n),
    .word        (held_word),
    .marker      (marker),
    .relock      (relock),
    .relock_unproven (relock_unproven),
    .deskew_word (deskew_word),
    .lane_count  (lane_count),
    .aligned     (aligned)
  );

  c2c_rx_framer u_framer (
    .clk         (clk),
    .rst_n       (rst_n),
    .deskew_word (deskew_word),
    .lane_count  (lane_count),
    .aligned     (aligned),
    .header_done (header_done),
    .header_bad  (header_bad),
    .frame_done  (frame_done),
    .frame_bad   (frame_bad),
    .relock      (relock),
    .relock_unproven (relock_unproven),
    .locked      (locked),
    .frame_valid (frame_valid),
    .frame_index (frame_index),
    .frame_abort (framer_abort),
    .frame_word  (frame_word)
  );

  c2c_rs_decode u_decode (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (frame_valid),
    .in_index          (frame_index),
    .in_abort          (framer_abort),
    .in_word           (frame_word),
    .out_valid         (decode_valid),
    .out_index         (decode_index),
    .out_abort         (decode_abort),
    .out_message       (decode_message),
    .out_corrected     (decode_corrected),
    .out_uncorrectable (decode_uncorrectable)
  );

  c2c_rx_check u_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (decode_valid),
    .in_index         (decode_index),
    .in_abort         (decode_abort),
    .in_message       (decode_message),
    .in_corrected     (decode_corrected),
    .in_uncorrectable (decode_uncorrectable),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .word_data        (word_data),
    .frame_abort      (frame_abort),
    .header_done      (header_done),
    .header_bad       (header_bad),
    .frame_done       (frame_done),
    .frame_bad        (frame_bad)
  );

endmodule
