// Transmit stream input

module c2c_tx_input
  import c2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 tx_valid,
  input  logic                 tx_first,
  input  logic                 tx_reg,
  input  logic [BEAT_BITS-1:0] tx_data,
  input  logic [31:0]          count,
  input  logic [31:0]          tx_offset,
  input  logic                 buffer_open,
  input  logic [3:0]           read_count,
  output logic                 beat_valid,
  output logic [3:0]           beat_index,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic [31:0]          beat_crc,
  output logic [31:0]          beat_tag,
  output logic [7:0]           beat_sequence,
  output logic                 acc_valid,
  output logic [63:0]          acc_data,
  output logic                 ev_tx_drop
);

  // CRC-32 term of each beat bit, state zero
  function automatic logic [31:0][BEAT_BITS-1:0] beat_masks();
    logic [31:0][BEAT_BITS-1:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int position = 0; position < BEAT_BITS; position++) begin
      column = crc32_update(32'h0, MSG_BITS'(1) << position, BEAT_BITS / 8);
      for (int out = 0; out < 32; out++) begin
        masks[out][position] = column[out];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][BEAT_BITS-1:0] BEAT_MASKS = beat_masks();

  logic                 pin_valid;
  logic                 pin_first;
  logic                 pin_reg;
  logic [BEAT_BITS-1:0] pin_data;
  logic [BEAT_BITS-1:0] beat_data_n;
  logic [63:0]          acc_data_n;
  logic [31:0]          pin_count;
  logic [31:0]          pin_offset;

  logic       in_vector;
  logic       admitted;
  logic [3:0] beat_count;
  logic [3:0] reserved;
  logic [7:0] sequence_number;
  logic [1:0] drops_pending;

  logic       access;
  logic       start;
  logic       follow;
  logic       discard;
  logic [3:0] reserved_kept;
  logic [3:0] frames_held;
  logic       admit;
  logic [1:0] drop_events;
  logic [2:0] drops_total;
  logic       sequence_enable;
  logic       sequence_clk;
  logic       header_clk;

  // Register the stream, count and offset at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_first <= 1'b0;
      pin_reg <= 1'b0;
    end else begin
      pin_valid <= tx_valid;
      pin_first <= tx_first;
      pin_reg <= tx_reg;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= tx_data;
    pin_count <= count;
    pin_offset <= tx_offset;
  end

  // Classify the beat
  assign access = pin_valid & pin_reg;
  assign start = pin_valid & ~pin_reg & pin_first;
  assign follow = pin_valid & ~pin_reg & ~pin_first & in_vector;

  // Drop an admitted vector that stops early or loses its buffer
  assign discard = in_vector & admitted & (~follow | ~buffer_open);

  // Admit at the first beat when a slot is free. The reservation count runs ahead of
  // the published frames by the vectors still in the pipeline, so they hold their slots.
  assign reserved_kept = reserved - {3'b000, discard};
  assign frames_held = reserved_kept - read_count;
  assign admit = start & buffer_open & (frames_held < 4'(TX_SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_vector <= 1'b0;
      admitted <= 1'b0;
      beat_count <= '0;
      reserved <= '0;
    end else begin
      if (start) begin
        in_vector <= 1'b1;
        admitted <= admit;
        beat_count <= '0;
      end else if (follow) begin
        in_vector <= beat_count != 4'(VECTOR_BEATS - 2);
        admitted <= admitted & buffer_open;
        beat_count <= beat_count + 4'd1;
      end else begin
        in_vector <= 1'b0;
        admitted <= 1'b0;
      end

      if (!buffer_open) begin
        reserved <= '0;
      end else begin
        reserved <= reserved_kept + {3'b000, admit};
      end

    end
  end

  // Count admitted vectors
  assign sequence_enable = !rst_n || admit;

  c2c_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (sequence_enable),
    .scan_en   (scan_en),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else begin
      sequence_number <= sequence_number + 8'd1;
    end
  end

  // Pass beats of admitted vectors on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= admit | (follow & admitted & buffer_open);
    end
  end

  // Register the beat with its CRC-32 term, which the framer adds to the running state
  // The beat and the access data are held as complements, taken straight
  // from the pin register's inverted outputs (the kit's scan flops have no
  // other), and the framer's registers take them back the same way.
  always_ff @(posedge clk) begin
    beat_data_n <= ~pin_data;
    for (int out = 0; out < 32; out++) begin
      beat_crc[out] <= ^(pin_data & BEAT_MASKS[out]);
    end
    if (start) begin
      beat_index <= '0;
    end else begin
      beat_index <= beat_count + 4'd1;
    end
  end

  // Take the tag and sequence number of an admitted vector
  c2c_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (admit),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    beat_tag <= pin_count + pin_offset;
    beat_sequence <= sequence_number;
  end

  // Split register accesses off
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= access;
    end
  end

  always_ff @(posedge clk) begin
    acc_data_n <= ~pin_data[63:0];
  end

  assign beat_data = ~beat_data_n;
  assign acc_data = ~acc_data_n;

  // Pulse once per drop, holding a second drop of the same cycle for the next one
  assign drop_events = {1'b0, start & ~admit} + {1'b0, discard};
  assign drops_total = {1'b0, drops_pending} + {1'b0, drop_events};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops_pending <= '0;
      ev_tx_drop <= 1'b0;
    end else begin
      ev_tx_drop <= drops_total != '0;
      if (drops_total != '0) begin
        drops_pending <= 2'(drops_total - 3'd1);
      end
    end
  end

endmodule
