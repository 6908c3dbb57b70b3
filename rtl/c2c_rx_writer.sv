// Receive buffer writer

module c2c_rx_writer
  import c2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 word_valid,
  input  logic [2:0]           word_index,
  input  logic [WORD_BITS-1:0] word_data,
  input  logic                 frame_abort,
  input  logic [4:0]           read_count_gray,
  input  logic                 open,
  input  logic                 clear,
  output logic                 write_enable,
  output logic [6:0]           write_address,
  output logic [WORD_BITS-1:0] write_data,
  output logic [4:0]           write_count_gray,
  output logic                 ev_full,
  output logic                 ev_abort,
  output logic                 ev_corrected
);

  localparam logic [6:0] LAST_SLOT_BASE = 7'(FRAME_WORDS * (RX_SLOTS - 1));

  logic [4:0] read_count_seen;
  logic [4:0] read_count;
  logic [4:0] write_count;
  logic [4:0] frames_held;
  logic [6:0] slot_base;
  logic       frame_active;
  logic       frame_keep;
  logic       frame_corrected;
  logic       first_word;
  logic       last_word;
  logic       admit;
  logic       word_corrected;

  c2c_sync #(
    .WIDTH (5)
  ) u_read_count_sync (
    .clk (clk),
    .d   (read_count_gray),
    .q   (read_count_seen)
  );

  // Convert the reader's count from Gray code
  always_comb begin
    for (int index = 0; index < 5; index++) begin
      read_count[index] = ^(read_count_seen >> index);
    end
  end

  // Admit a frame at its first word only with a free slot
  assign frames_held = write_count - read_count;
  assign first_word = word_valid && word_index == 3'd0;
  assign last_word = word_valid && word_index == 3'd5;
  assign admit = open && frames_held < 5'(RX_SLOTS);
  assign word_corrected = |word_data[455:452];

  // Write the word into its slot
  assign write_enable = word_valid && (first_word ? admit : frame_keep) && !clear;
  assign write_address = slot_base + 7'(word_index);
  assign write_data = word_data;

  // Track the frame and publish it after its last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      slot_base <= '0;
      frame_active <= 1'b0;
      frame_keep <= 1'b0;
      frame_corrected <= 1'b0;
    end else if (clear) begin
      write_count <= '0;
      slot_base <= '0;
      frame_keep <= 1'b0;
      frame_active <= first_word || (frame_active && !frame_abort && !last_word);
    end else if (first_word) begin
      frame_active <= 1'b1;
      frame_keep <= admit;
      frame_corrected <= word_corrected;
    end else if (frame_abort) begin
      frame_active <= 1'b0;
      frame_keep <= 1'b0;
    end else if (word_valid) begin
      frame_corrected <= frame_corrected || word_corrected;
      if (last_word) begin
        frame_active <= 1'b0;
        frame_keep <= 1'b0;
        if (frame_keep) begin
          write_count <= write_count + 5'd1;
          slot_base <= (slot_base == LAST_SLOT_BASE) ? 7'd0 : slot_base + 7'(FRAME_WORDS);
        end
      end
    end
  end

  // Publish the count in Gray code one cycle after the last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count_gray <= '0;
    end else begin
      write_count_gray <= write_count ^ (write_count >> 1);
    end
  end

  // Raise one event per frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_full <= 1'b0;
      ev_abort <= 1'b0;
      ev_corrected <= 1'b0;
    end else begin
      ev_full <= first_word && !admit;
      ev_abort <= frame_abort && frame_active;
      ev_corrected <= last_word && frame_keep && !clear && (frame_corrected || word_corrected);
    end
  end

endmodule
