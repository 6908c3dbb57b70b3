// Frame CRC-32 and header check

module c2c_rx_check
  import c2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [2:0]           in_index,
  input  logic                 in_abort,
  input  logic [MSG_BITS-1:0]  in_message,
  input  logic [3:0]           in_corrected,
  input  logic [3:0]           in_uncorrectable,
  output logic                 word_valid,
  output logic [2:0]           word_index,
  output logic [WORD_BITS-1:0] word_data,
  output logic                 frame_abort,
  output logic                 header_done,
  output logic                 header_bad,
  output logic                 frame_done,
  output logic                 frame_bad
);

  localparam int CRC_INPUTS = MSG_BITS + 32;

  // Build the CRC-32 step over a word as one row of input bits per output bit
  // The bit-serial form of the package function leaves a chain hundreds of
  // gates deep, so each output bit is written as an XOR tree over its row.
  function automatic logic [31:0][CRC_INPUTS-1:0] crc32_rows(input int byte_count);
    logic [31:0] column;
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      crc32_rows[output_bit] = '0;
    end
    for (int input_bit = 0; input_bit < CRC_INPUTS; input_bit++) begin
      if (input_bit < 32) begin
        column = crc32_update(32'(1) << input_bit, '0, byte_count);
      end else begin
        column = crc32_update('0, MSG_BITS'(1) << (input_bit - 32), byte_count);
      end
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        crc32_rows[output_bit][input_bit] = column[output_bit];
      end
    end
  endfunction

  // Build the header code the same way
  // The initial value 0xFFFF adds a constant, which is taken out of the rows
  // and added back as HEADER_OFFSET.
  function automatic logic [15:0][79:0] crc16_rows();
    logic [15:0] column;
    logic [15:0] offset;
    offset = crc16_header('0);
    crc16_rows = '0;
    for (int input_bit = 0; input_bit < 80; input_bit++) begin
      column = crc16_header(80'(1) << input_bit) ^ offset;
      for (int output_bit = 0; output_bit < 16; output_bit++) begin
        crc16_rows[output_bit][input_bit] = column[output_bit];
      end
    end
  endfunction

  localparam logic [31:0][CRC_INPUTS-1:0] WORD_ROWS = crc32_rows(56);
  localparam logic [31:0][CRC_INPUTS-1:0] LAST_ROWS = crc32_rows(52);
  localparam logic [15:0][79:0]           HEADER_ROWS = crc16_rows();
  localparam logic [15:0]                 HEADER_OFFSET = crc16_header('0);

  logic [31:0]           crc;
  logic [31:0]           crc_start;
  logic [CRC_INPUTS-1:0] crc_input;
  logic [31:0]           crc_word;
  logic [31:0]           crc_last;
  logic [15:0]           header_code;
  logic                  crc_good;
  logic                  header_good;
  logic                  header_first;
  logic                  header_fault;
  logic                  header_kept;
  logic                  body_fault;
  logic                  frame_last;
  logic [MSG_BITS-1:0]   message;
  logic [3:0]            corrected;
  logic [3:0]            uncorrectable;
  logic                  crc_good_q;
  logic                  header_good_q;
  logic                  crc_clk;

  // Run the frame CRC
  // Word 5 carries the CRC in its last four bytes, so only 52 bytes enter.
  always_comb begin
    crc_start = (in_index == 3'd0) ? 32'hFFFF_FFFF : crc;
    crc_input = {in_message, crc_start};
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      crc_word[output_bit] = ^(crc_input & WORD_ROWS[output_bit]);
      crc_last[output_bit] = ^(crc_input & LAST_ROWS[output_bit]);
    end
    crc_good = (in_index == 3'd5) & ((crc_last ^ 32'hFFFF_FFFF) == in_message[MSG_BITS-1 -: 32]);
  end

  c2c_clock_gate u_crc_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc <= crc_word;
  end

  // Check the header code
  always_comb begin
    for (int output_bit = 0; output_bit < 16; output_bit++) begin
      header_code[output_bit] = HEADER_OFFSET[output_bit] ^ (^(in_message[79:0] & HEADER_ROWS[output_bit]));
    end
    header_good = (in_index == 3'd0) & (header_code == in_message[95:80]);
  end

  // Judge the header word for the lock state
  always_comb begin
    header_first = in_valid & (in_index == 3'd0);
    header_fault = ~header_good | (|in_uncorrectable) | (in_message[39:32] != KIND_VECTOR);
  end

  // Judge the rest of a frame whose header was good
  assign frame_last = in_valid & (in_index == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_kept <= 1'b0;
      body_fault <= 1'b0;
    end else if (header_first) begin
      header_kept <= ~header_fault;
      body_fault <= 1'b0;
    end else if (in_valid) begin
      body_fault <= body_fault | (|in_uncorrectable);
    end
  end

  // Register the word with its status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      frame_abort <= 1'b0;
      header_done <= 1'b0;
      header_bad <= 1'b0;
      frame_done <= 1'b0;
      frame_bad <= 1'b0;
    end else begin
      word_valid <= in_valid;
      frame_abort <= in_abort;
      header_done <= header_first;
      header_bad <= header_first & header_fault;
      frame_done <= frame_last & header_kept;
      frame_bad <= frame_last & (body_fault | (|in_uncorrectable) | ~crc_good);
    end
  end

  always_ff @(posedge clk) begin
    word_index <= in_index;
    message <= in_message;
    corrected <= in_corrected;
    uncorrectable <= in_uncorrectable;
    crc_good_q <= crc_good;
    header_good_q <= header_good;
  end

  assign word_data = {{(WORD_BITS - MSG_BITS - 10){1'b0}}, crc_good_q, header_good_q, corrected, uncorrectable, message};

endmodule
