// Transmit word sender

module c2c_tx_sender
  import c2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           write_gray,
  output logic [3:0]           read_gray,
  input  logic                 core_req,
  input  logic                 core_ack,
  output logic                 word_req,
  output logic                 word_ack,
  output logic                 re,
  output logic [5:0]           raddr,
  input  logic [WORD_BITS-1:0] rdata,
  output logic [WORD_BITS-1:0] phy_tx_data
);

  localparam int LAST_BASE = FRAME_WORDS * (TX_SLOTS - 1);
  localparam logic [2:0] LAST_WORD = 3'(FRAME_WORDS - 1);

  logic       core_req_seen;
  logic       core_ack_seen;
  logic [3:0] write_gray_sync;
  logic [3:0] write_gray_seen;
  logic       open;
  logic       closing;
  logic       active;
  logic [2:0] position;
  logic [2:0] next_position;
  logic [5:0] base;
  logic [3:0] read_count;
  logic       boundary;
  logic       start;
  logic       issue;
  logic       read_valid;
  logic [WORD_BITS-1:0] send_word_n;

  c2c_sync #(
    .WIDTH (2)
  ) u_handshake_sync (
    .clk (clk),
    .d   ({core_req, core_ack}),
    .q   ({core_req_seen, core_ack_seen})
  );

  c2c_sync #(
    .WIDTH (4)
  ) u_count_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // Delay the count one more stage so that a core reset shows first on core_req
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  // Reset handshake, word side. The acknowledge rises with the cleared read count, which
  // is safe because the core opens two cycles after it sees the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_req <= 1'b1;
      word_ack <= 1'b0;
      open <= 1'b0;
    end else begin
      if (core_ack_seen) begin
        word_req <= 1'b0;
      end
      if (!core_req_seen) begin
        word_ack <= 1'b0;
      end else if (!issue) begin
        word_ack <= 1'b1;
      end
      open <= ~word_req & ~word_ack & ~core_req_seen;
    end
  end

  // Start a frame at a boundary only when all six words are published
  assign boundary = ~active | (position == LAST_WORD);
  assign start = boundary & open & ~core_req_seen & (write_gray_seen != read_gray);
  assign issue = start | (active & (position != LAST_WORD));
  assign next_position = start ? 3'd0 : position + 3'd1;

  assign re = issue;
  assign raddr = base + 6'(next_position);

  // Clear the counts in any cycle without a read while the buffer is closing
  assign closing = ~open | core_req_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= '0;
      base <= '0;
      read_count <= '0;
      read_gray <= '0;
    end else begin
      active <= issue;
      if (issue) begin
        position <= next_position;
      end
      if (issue && next_position == LAST_WORD) begin
        base <= (base == 6'(LAST_BASE)) ? 6'd0 : base + 6'(FRAME_WORDS);
        read_count <= read_count + 4'd1;
        read_gray <= (read_count + 4'd1) ^ ((read_count + 4'd1) >> 1);
      end else if (closing && !issue) begin
        base <= '0;
        read_count <= '0;
        read_gray <= '0;
      end
    end
  end

  // Send the read word or an idle word
  // The output register holds the complement, so that the pins are driven
  // straight from the flops' inverted outputs, the only ones that the kit's
  // scan flops have.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      send_word_n <= ~idle_word();
    end else begin
      read_valid <= active;
      send_word_n <= ~(read_valid ? rdata : idle_word());
    end
  end

  assign phy_tx_data = ~send_word_n;

endmodule
