// Transmit buffer writer

module c2c_tx_writer
  import c2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [2:0]           in_index,
  input  logic [WORD_BITS-1:0] in_data,
  output logic                 we,
  output logic [5:0]           waddr,
  output logic [WORD_BITS-1:0] wdata,
  output logic [3:0]           write_gray,
  input  logic [3:0]           read_gray,
  output logic                 core_req,
  output logic                 core_ack,
  input  logic                 word_req,
  input  logic                 word_ack,
  output logic                 buffer_open,
  output logic [3:0]           read_count
);

  localparam int LAST_BASE = FRAME_WORDS * (TX_SLOTS - 1);

  function automatic logic [FRAME_WORDS-1:0][WORD_BITS-1:0] frame_keys();
    logic [FRAME_WORDS-1:0][WORD_BITS-1:0] keys;
    for (int index = 0; index < FRAME_WORDS; index++) begin
      keys[index] = scramble_key(index);
    end
    return keys;
  endfunction

  localparam logic [FRAME_WORDS-1:0][WORD_BITS-1:0] KEYS = frame_keys();

  logic       word_req_seen;
  logic       word_ack_seen;
  logic [3:0] read_gray_seen;
  logic       clear;
  logic       live;
  logic       publish;
  logic [5:0] base;
  logic [3:0] write_count;
  logic [WORD_BITS-1:0] key;

  c2c_sync #(
    .WIDTH (2)
  ) u_handshake_sync (
    .clk (clk),
    .d   ({word_req, word_ack}),
    .q   ({word_req_seen, word_ack_seen})
  );

  c2c_sync #(
    .WIDTH (4)
  ) u_count_sync (
    .clk (clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // Reset handshake, core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_req <= 1'b1;
      core_ack <= 1'b0;
      buffer_open <= 1'b0;
    end else begin
      if (word_ack_seen) begin
        core_req <= 1'b0;
      end
      if (!word_req_seen) begin
        core_ack <= 1'b0;
      end else if (!buffer_open) begin
        core_ack <= 1'b1;
      end
      buffer_open <= ~core_req & ~core_ack & ~word_req_seen;
    end
  end

  // Convert the read count for admission
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
    end else begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        read_count[bit_index] <= ^(read_gray_seen >> bit_index);
      end
    end
  end

  // Scramble the word
  always_comb begin
    case (in_index)
      3'd0: key = KEYS[0];
      3'd1: key = KEYS[1];
      3'd2: key = KEYS[2];
      3'd3: key = KEYS[3];
      3'd4: key = KEYS[4];
      default: key = KEYS[5];
    endcase
  end

  assign wdata = in_data ^ key;

  // Write a word of a frame that started while open
  assign clear = ~buffer_open | word_req_seen;
  assign we = in_valid & ~clear & (live | (in_index == 3'd0));
  assign waddr = base + 6'(in_index);

  // Publish a frame once its sixth word is in the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
      publish <= 1'b0;
      base <= '0;
      write_count <= '0;
      write_gray <= '0;
    end else if (clear) begin
      live <= 1'b0;
      publish <= 1'b0;
      base <= '0;
      write_count <= '0;
      write_gray <= '0;
    end else begin
      if (we) begin
        live <= in_index != 3'(FRAME_WORDS - 1);
      end
      publish <= we & (in_index == 3'(FRAME_WORDS - 1));
      if (we && in_index == 3'(FRAME_WORDS - 1)) begin
        base <= (base == 6'(LAST_BASE)) ? 6'd0 : base + 6'(FRAME_WORDS);
      end
      if (publish) begin
        write_count <= write_count + 4'd1;
        write_gray <= (write_count + 4'd1) ^ ((write_count + 4'd1) >> 1);
      end
    end
  end

endmodule
