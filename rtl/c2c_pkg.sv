// Lynton-C2C common definitions

package c2c_pkg;

  localparam int LANES = 4;
  localparam int WORD_BITS = 512;
  localparam int MSG_BITS = 448;
  localparam int BEAT_BITS = 256;
  localparam int FRAME_WORDS = 6;
  localparam int VECTOR_BEATS = 10;
  localparam int RX_SLOTS = 21;
  localparam int TX_SLOTS = 10;
  localparam logic [7:0] KIND_VECTOR = 8'h01;
  localparam logic [31:0] EARLY_LIMIT = 32'd231;

  // Idle byte of each lane
  function automatic logic [7:0] idle_byte(input int lane);
    return 8'hB4 + 8'(lane);
  endfunction

  function automatic logic [WORD_BITS-1:0] idle_word();
    logic [WORD_BITS-1:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int j = 0; j < 16; j++) begin
        word[128*lane+8*j +: 8] = idle_byte(lane);
      end
    end
    return word;
  endfunction

  // Scrambler keystream of one frame word, all lanes
  function automatic logic [WORD_BITS-1:0] scramble_key(input int word_index);
    logic [14:0] state;
    logic [WORD_BITS-1:0] key;
    logic feedback;
    key = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      case (lane)
        0: state = 15'h1A2B;
        1: state = 15'h2C3D;
        2: state = 15'h3E4F;
        default: state = 15'h5061;
      endcase
      for (int step = 0; step < 128 * FRAME_WORDS; step++) begin
        feedback = state[14] ^ state[13];
        state = {state[13:0], feedback};
        if (step / 128 == word_index) begin
          key[128*lane + step % 128] = feedback;
        end
      end
    end
    return key;
  endfunction

  // GF(2^8) arithmetic, field polynomial 0x11D
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha_pow(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < exponent; step++) begin
      value = gf_mul(value, 8'h02);
    end
    return value;
  endfunction

  // Word byte of symbol i of codeword c
  function automatic int symbol_byte(input int codeword, input int symbol);
    return 16 * (symbol / 4) + 4 * (symbol % 4) + codeword;
  endfunction

  // CRC-32 (IEEE 802.3, reflected) over the low bytes of a word
  function automatic logic [31:0] crc32_update(input logic [31:0] crc, input logic [MSG_BITS-1:0] data,
                                               input int byte_count);
    logic [31:0] next;
    next = crc;
    for (int index = 0; index < byte_count; index++) begin
      next = next ^ {24'h0, data[8*index +: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        next = {1'b0, next[31:1]} ^ (next[0] ? 32'hEDB88320 : 32'h0);
      end
    end
    return next;
  endfunction

  // CRC-16/CCITT-FALSE over header bytes 0 to 9
  function automatic logic [15:0] crc16_header(input logic [79:0] header);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int index = 0; index < 10; index++) begin
      crc = crc ^ {header[8*index +: 8], 8'h00};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = {crc[14:0], 1'b0} ^ (crc[15] ? 16'h1021 : 16'h0);
      end
    end
    return crc;
  endfunction

endpackage
