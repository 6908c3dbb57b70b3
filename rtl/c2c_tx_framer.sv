// Transmit framer

module c2c_tx_framer
  import c2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 beat_valid,
  input  logic [3:0]           beat_index,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic [31:0]          beat_crc,
  input  logic [31:0]          beat_tag,
  input  logic [7:0]           beat_sequence,
  output logic                 word_valid,
  output logic [2:0]           word_index,
  output logic [MSG_BITS-1:0]  word_data
);

  localparam int FIELD_BITS = 40;
  localparam int PARTIAL_BITS = MSG_BITS - 32;

  // Pieces of the partial word, each with the beat indices that load it
  localparam int SEGMENTS = 7;
  localparam int SEGMENT_LOW [SEGMENTS] = '{0, 32, 96, 160, 224, 288, 352};
  localparam int SEGMENT_HIGH [SEGMENTS] = '{31, 95, 159, 223, 287, 351, 415};
  localparam logic [15:0] SEGMENT_BEATS [SEGMENTS] = '{16'h015B, 16'h016B, 16'h01AB, 16'hFEAD,
                                                       16'hFEA5, 16'hFE85, 16'hFE04};

  // Header bytes 0 to 11 from tag and sequence
  function automatic logic [79:0] head_of(input logic [FIELD_BITS-1:0] fields);
    return {32'h0, fields[39:32], KIND_VECTOR, fields[31:0]};
  endfunction

  function automatic logic [95:0] header_of(input logic [FIELD_BITS-1:0] fields);
    return {crc16_header(head_of(fields)), head_of(fields)};
  endfunction

  // CRC-32 over 32 zero bytes, the state part of one beat
  function automatic logic [31:0] advance_beat(input logic [31:0] crc);
    return crc32_update(crc, '0, BEAT_BITS / 8);
  endfunction

  // CRC-32 state after the header and 32 zero bytes
  function automatic logic [31:0] header_crc(input logic [FIELD_BITS-1:0] fields);
    return advance_beat(crc32_update(32'hFFFF_FFFF, MSG_BITS'(header_of(fields)), 12));
  endfunction

  // Build the XOR masks of the linear maps
  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int position = 0; position < 32; position++) begin
      column = advance_beat(32'(1) << position);
      for (int out = 0; out < 32; out++) begin
        masks[out][position] = column[out];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][FIELD_BITS-1:0] header_masks();
    logic [31:0][FIELD_BITS-1:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int position = 0; position < FIELD_BITS; position++) begin
      column = header_crc(FIELD_BITS'(1) << position) ^ header_crc('0);
      for (int out = 0; out < 32; out++) begin
        masks[out][position] = column[out];
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0][FIELD_BITS-1:0] check_masks();
    logic [15:0][FIELD_BITS-1:0] masks;
    logic [15:0] column;
    masks = '0;
    for (int position = 0; position < FIELD_BITS; position++) begin
      column = crc16_header(head_of(FIELD_BITS'(1) << position)) ^ crc16_header(head_of('0));
      for (int out = 0; out < 16; out++) begin
        masks[out][position] = column[out];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0]           STATE_MASKS = state_masks();
  localparam logic [31:0][FIELD_BITS-1:0] HEADER_MASKS = header_masks();
  localparam logic [31:0]                 HEADER_BASE = header_crc('0);
  localparam logic [15:0][FIELD_BITS-1:0] CHECK_MASKS = check_masks();
  localparam logic [15:0]                 CHECK_BASE = crc16_header(head_of('0));

  logic [FIELD_BITS-1:0] fields;
  logic [15:0]           check;
  logic [95:0]           header;
  logic [31:0]           crc;
  logic [31:0]           crc_next;
  logic                  first;
  logic [31:0]           crc_kept;
  logic [FIELD_BITS-1:0] fields_kept;
  logic [PARTIAL_BITS-1:0] partial;
  logic [PARTIAL_BITS-1:0] partial_next;
  logic                  tail;
  logic                  emit;
  logic [2:0]            emit_index;
  logic [MSG_BITS-1:0]   emit_data;
  logic                  crc_clk;
  logic                  word_enable;
  logic                  word_clk;

  // Header check code as XOR trees
  assign fields = {beat_sequence, beat_tag};

  always_comb begin
    for (int out = 0; out < 16; out++) begin
      check[out] = CHECK_BASE[out] ^ (^(fields & CHECK_MASKS[out]));
    end
  end

  assign header = {check, 32'h0, beat_sequence, KIND_VECTOR, beat_tag};

  // Advance the CRC-32 by one beat, with the header folded into beat 0
  assign first = beat_index == 4'd0;
  assign crc_kept = crc & {32{~first}};
  assign fields_kept = fields & {FIELD_BITS{first}};

  always_comb begin
    for (int out = 0; out < 32; out++) begin
      crc_next[out] = beat_crc[out] ^ (^(crc_kept & STATE_MASKS[out])) ^ (^(fields_kept & HEADER_MASKS[out]))
                    ^ (first & HEADER_BASE[out]);
    end
  end

  // Place beat bytes into frame words
  always_comb begin
    partial_next = partial;
    emit = 1'b0;
    emit_index = 3'd5;
    emit_data = {~crc, partial[415:0]};
    if (beat_valid) begin
      case (beat_index)
        4'd0: begin
          partial_next[351:0] = {beat_data, header};
        end
        4'd1: begin
          emit = 1'b1;
          emit_index = 3'd0;
          emit_data = {beat_data[95:0], partial[351:0]};
          partial_next[159:0] = beat_data[255:96];
        end
        4'd2: begin
          partial_next[415:160] = beat_data;
        end
        4'd3: begin
          emit = 1'b1;
          emit_index = 3'd1;
          emit_data = {beat_data[31:0], partial[415:0]};
          partial_next[223:0] = beat_data[255:32];
        end
        4'd4: begin
          emit = 1'b1;
          emit_index = 3'd2;
          emit_data = {beat_data[223:0], partial[223:0]};
          partial_next[31:0] = beat_data[255:224];
        end
        4'd5: begin
          partial_next[287:32] = beat_data;
        end
        4'd6: begin
          emit = 1'b1;
          emit_index = 3'd3;
          emit_data = {beat_data[159:0], partial[287:0]};
          partial_next[95:0] = beat_data[255:160];
        end
        4'd7: begin
          partial_next[351:96] = beat_data;
        end
        4'd8: begin
          emit = 1'b1;
          emit_index = 3'd4;
          emit_data = {beat_data[95:0], partial[351:0]};
          partial_next[159:0] = beat_data[255:96];
        end
        default: begin
          partial_next[415:160] = beat_data;
        end
      endcase
    end
  end

  // Word 5 leaves one cycle after beat 9, once the CRC-32 is registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      tail <= beat_valid & (beat_index == 4'(VECTOR_BEATS - 1));
      word_valid <= emit | tail;
    end
  end

  // Load each piece of the partial word only on the beats that write it
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    logic                                                   segment_clk;
    logic [SEGMENT_HIGH[segment]-SEGMENT_LOW[segment]:0] bits;

    c2c_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_valid && SEGMENT_BEATS[segment][beat_index]),
      .scan_en   (scan_en),
      .gated_clk (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      bits <= partial_next[SEGMENT_HIGH[segment]:SEGMENT_LOW[segment]];
    end

    assign partial[SEGMENT_HIGH[segment]:SEGMENT_LOW[segment]] = bits;
  end

  c2c_clock_gate u_crc_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc <= crc_next;
  end

  assign word_enable = emit | tail;

  c2c_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_enable),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_index <= emit_index;
    word_data <= emit_data;
  end

endmodule
