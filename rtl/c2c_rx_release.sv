// Receive buffer and release

module c2c_rx_release
  import c2c_pkg::*;
(
  input  logic                 rx_clk,
  input  logic                 rx_rst_n,
  input  logic                 word_valid,
  input  logic [2:0]           word_index,
  input  logic [WORD_BITS-1:0] word_data,
  input  logic                 frame_abort,
  input  logic                 locked,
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

  logic                 rx_request;
  logic                 rx_acknowledge;
  logic                 rx_down;
  logic                 rx_clear;
  logic                 rx_side_open;
  logic                 core_request;
  logic                 core_acknowledge;
  logic                 core_down;
  logic                 core_clear;
  logic                 core_side_open;
  logic                 core_permit;
  logic [4:0]           write_count_gray;
  logic [4:0]           read_count_gray;
  logic                 write_enable;
  logic [6:0]           write_address;
  logic [WORD_BITS-1:0] write_data;
  logic                 read_enable;
  logic [6:0]           read_address;
  logic [WORD_BITS-1:0] read_data;
  logic                 start;
  logic                 beat_valid;
  logic                 beat_first;
  logic                 beat_last;
  logic                 beat_error;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 rx_full;
  logic                 rx_abort;
  logic                 rx_corrected;
  logic                 rx_down_seen;
  logic                 full_crossed;
  logic                 abort_crossed;
  logic                 corrected_crossed;
  logic                 full_delayed;
  logic                 abort_delayed;
  logic                 corrected_delayed;

  // Reset handshake, one side in each clock
  c2c_rx_handshake u_rx_handshake (
    .clk              (rx_clk),
    .rst_n            (rx_rst_n),
    .peer_request     (core_request),
    .peer_acknowledge (core_acknowledge),
    .peer_down        (core_down),
    .permit           (1'b1),
    .request          (rx_request),
    .acknowledge      (rx_acknowledge),
    .down             (rx_down),
    .clear            (rx_clear),
    .open             (rx_side_open),
    .peer_down_seen   ()
  );

  c2c_rx_handshake u_core_handshake (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .peer_request     (rx_request),
    .peer_acknowledge (rx_acknowledge),
    .peer_down        (rx_down),
    .permit           (core_permit),
    .request          (core_request),
    .acknowledge      (core_acknowledge),
    .down             (core_down),
    .clear            (core_clear),
    .open             (core_side_open),
    .peer_down_seen   (rx_down_seen)
  );

  // Stage 8, write side
  c2c_rx_writer u_writer (
    .clk              (rx_clk),
    .rst_n            (rx_rst_n),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .word_data        (word_data),
    .frame_abort      (frame_abort),
    .read_count_gray  (read_count_gray),
    .open             (rx_side_open),
    .clear            (rx_clear),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_count_gray (write_count_gray),
    .ev_full          (rx_full),
    .ev_abort         (rx_abort),
    .ev_corrected     (rx_corrected)
  );

  c2c_rx_buffer u_buffer (
    .write_clk     (rx_clk),
    .write_rst_n   (rx_rst_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (core_clk),
    .read_rst_n    (core_rst_n),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .scan_en       (scan_en)
  );

  // Core side
  c2c_rx_playout u_playout (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .count            (count),
    .rx_offset        (rx_offset),
    .write_count_gray (write_count_gray),
    .open             (core_side_open),
    .clear            (core_clear),
    .permit           (core_permit),
    .read_data        (read_data),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_count_gray  (read_count_gray),
    .start            (start),
    .ev_late          (ev_late),
    .ev_early         (ev_early),
    .ev_bad_header    (ev_bad_header),
    .ev_gap           (ev_gap)
  );

  c2c_rx_gearbox u_gearbox (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .read_data      (read_data),
    .start          (start),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_error     (beat_error),
    .beat_data      (beat_data),
    .ev_error       (ev_error)
  );

  c2c_rx_stream u_stream (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_error (beat_error),
    .beat_data  (beat_data),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_taken  (rsp_taken),
    .rx_valid   (rx_valid),
    .rx_first   (rx_first),
    .rx_last    (rx_last),
    .rx_error   (rx_error),
    .rx_reg     (rx_reg),
    .rx_data    (rx_data)
  );

  // Word-side events and status into the core clock
  c2c_pulse_sync u_full_sync (
    .src_clk   (rx_clk),
    .src_rst_n (rx_rst_n),
    .src_pulse (rx_full),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_pulse (full_crossed)
  );

  c2c_pulse_sync u_abort_sync (
    .src_clk   (rx_clk),
    .src_rst_n (rx_rst_n),
    .src_pulse (rx_abort),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_pulse (abort_crossed)
  );

  c2c_pulse_sync u_corrected_sync (
    .src_clk   (rx_clk),
    .src_rst_n (rx_rst_n),
    .src_pulse (rx_corrected),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_pulse (corrected_crossed)
  );

  // Mask the false events that a receive reset makes
  // A receive reset clears the toggles of the pulse crossings, which arrive
  // as events. The down flag of the same reset crosses within a cycle of them,
  // so each event is delayed by one cycle and dropped while the flag is seen.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      full_delayed <= 1'b0;
      abort_delayed <= 1'b0;
      corrected_delayed <= 1'b0;
    end else begin
      full_delayed <= full_crossed;
      abort_delayed <= abort_crossed;
      corrected_delayed <= corrected_crossed;
    end
  end

  assign ev_full = full_delayed && !rx_down_seen;
  assign ev_abort = abort_delayed && !rx_down_seen;
  assign ev_corrected = corrected_delayed && !rx_down_seen;

  c2c_sync #(
    .WIDTH (1)
  ) u_locked_sync (
    .clk (core_clk),
    .d   (locked),
    .q   (rx_locked)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_open <= 1'b0;
    end else begin
      rx_open <= core_side_open;
    end
  end

endmodule
