// Receive frame tracking and descrambling

module c2c_rx_framer
  import c2c_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [WORD_BITS-1:0]  deskew_word,
  input  logic [LANES-1:0][4:0] lane_count,
  input  logic                  aligned,
  input  logic                  header_done,
  input  logic                  header_bad,
  input  logic                  frame_done,
  input  logic                  frame_bad,
  output logic                  relock,
  output logic                  relock_unproven,
  output logic                  locked,
  output logic                  frame_valid,
  output logic [2:0]            frame_index,
  output logic                  frame_abort,
  output logic [WORD_BITS-1:0]  frame_word
);

  localparam logic [WORD_BITS-1:0] KEY_0 = scramble_key(0);
  localparam logic [WORD_BITS-1:0] KEY_1 = scramble_key(1);
  localparam logic [WORD_BITS-1:0] KEY_2 = scramble_key(2);
  localparam logic [WORD_BITS-1:0] KEY_3 = scramble_key(3);
  localparam logic [WORD_BITS-1:0] KEY_4 = scramble_key(4);
  localparam logic [WORD_BITS-1:0] KEY_5 = scramble_key(5);

  logic [6:0]           idle_total;
  logic                 idle;
  logic                 bad_last;
  logic                 proven;
  logic                 lose;
  logic                 header_loss;
  logic                 frame_loss;
  logic [1:0]           drain;
  logic [2:0]           position;
  logic                 emit;
  logic                 cut;
  logic [WORD_BITS-1:0] key;

  // Decide idle
  always_comb begin
    idle_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      idle_total = idle_total + {2'b00, lane_count[lane]};
    end
    idle = idle_total >= 7'd60;
  end

  // Count bad frames in a row
  // A header result comes back from stage 7 five cycles after its word 0
  // stood here, so a loss cuts that frame in place of its word 5. Until the
  // lock has seen a good frame, a frame with a good header but an
  // uncorrectable codeword or a CRC-32 error in words 1 to 5 counts as bad
  // too, because a lane delayed by a word can leave word 0 whole. That
  // result comes five cycles after the frame's word 5 stood here.
  assign header_loss = header_done & header_bad;
  assign frame_loss = frame_done & frame_bad & ~proven;
  assign lose = locked & (header_loss | frame_loss) & bad_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_last <= 1'b0;
    end else if (!locked) begin
      bad_last <= 1'b0;
    end else if (header_done && (header_bad || proven)) begin
      bad_last <= header_bad;
    end else if (frame_done && !proven) begin
      bad_last <= frame_bad;
    end
  end

  // Note whether the lock has seen a good frame
  // A lock lost before its first good frame points to a wrong alignment.
  always_ff @(posedge clk) begin
    if (!rst_n || !locked) begin
      proven <= 1'b0;
    end else if (frame_done && !frame_bad) begin
      proven <= 1'b1;
    end
  end

  // Hold off the next lock while the old one drains
  // Header results of words sent before a loss leave stage 7 up to four
  // cycles after it, and must not count against the new lock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 2'd0;
    end else if (lose) begin
      drain <= 2'd3;
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
    end
  end

  // Classify the word
  // On a loss the frame in progress is aborted in place of its next word.
  always_comb begin
    relock = lose;
    relock_unproven = lose & ~proven;
    emit = locked & ~idle & ~lose;
    cut = locked & (position != 3'd0) & (idle | lose);
  end

  // Track lock and the word in frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      position <= 3'd0;
    end else if (!locked) begin
      locked <= aligned & idle & (drain == 2'd0);
      position <= 3'd0;
    end else if (lose || idle || position == 3'd5) begin
      locked <= ~lose;
      position <= 3'd0;
    end else begin
      position <= position + 3'd1;
    end
  end

  // Select the keystream of the word
  always_comb begin
    case (position)
      3'd0: key = KEY_0;
      3'd1: key = KEY_1;
      3'd2: key = KEY_2;
      3'd3: key = KEY_3;
      3'd4: key = KEY_4;
      default: key = KEY_5;
    endcase
  end

  // Register the descrambled word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_abort <= 1'b0;
    end else begin
      frame_valid <= emit;
      frame_abort <= cut;
    end
  end

  always_ff @(posedge clk) begin
    frame_index <= position;
    frame_word <= deskew_word ^ key;
  end

endmodule
