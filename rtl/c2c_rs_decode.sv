// RS(16,14) decoder, four codewords per word

module c2c_rs_decode
  import c2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [2:0]           in_index,
  input  logic                 in_abort,
  input  logic [WORD_BITS-1:0] in_word,
  output logic                 out_valid,
  output logic [2:0]           out_index,
  output logic                 out_abort,
  output logic [MSG_BITS-1:0]  out_message,
  output logic [3:0]           out_corrected,
  output logic [3:0]           out_uncorrectable
);

  localparam int CODEWORDS = 4;
  localparam int SYMBOLS = 16;
  localparam int MESSAGE_SYMBOLS = 14;

  logic [7:0]          term [CODEWORDS][SYMBOLS];
  logic [7:0]          syndrome_0 [CODEWORDS];
  logic [7:0]          syndrome_1 [CODEWORDS];
  logic [7:0]          guess [CODEWORDS][SYMBOLS];

  logic                syndrome_valid;
  logic [2:0]          syndrome_index;
  logic                syndrome_abort;
  logic [MSG_BITS-1:0] syndrome_message_n;
  logic [7:0]          syndrome_0_q [CODEWORDS];
  logic [7:0]          syndrome_1_q [CODEWORDS];

  logic [SYMBOLS-1:0]  hit [CODEWORDS];
  logic [3:0]          correctable;
  logic [3:0]          clean;

  logic                locate_valid;
  logic [2:0]          locate_index;
  logic                locate_abort;
  logic [MSG_BITS-1:0] locate_message;
  logic [7:0]          error_value [CODEWORDS];
  logic [MESSAGE_SYMBOLS-1:0] error_symbol [CODEWORDS];
  logic [3:0]          locate_corrected;
  logic [3:0]          locate_uncorrectable;

  logic [MSG_BITS-1:0] repaired;

  // Weight each symbol for the second syndrome
  for (genvar codeword = 0; codeword < CODEWORDS; codeword++) begin : g_term
    for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : g_symbol
      localparam logic [7:0] WEIGHT = gf_alpha_pow(SYMBOLS - 1 - symbol);
      assign term[codeword][symbol] = gf_mul(in_word[8*symbol_byte(codeword, symbol) +: 8], WEIGHT);
    end
  end

  // Compute the syndromes
  always_comb begin
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      syndrome_0[codeword] = '0;
      syndrome_1[codeword] = '0;
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        syndrome_0[codeword] = syndrome_0[codeword] ^ in_word[8*symbol_byte(codeword, symbol) +: 8];
        syndrome_1[codeword] = syndrome_1[codeword] ^ term[codeword][symbol];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
      syndrome_abort <= 1'b0;
    end else begin
      syndrome_valid <= in_valid;
      syndrome_abort <= in_abort;
    end
  end

  // Carry the message as its complement for one stage, so that this stage
  // and the next each take the one before straight from the inverted output,
  // the only one that the kit's scan flops have
  always_ff @(posedge clk) begin
    syndrome_index <= in_index;
    syndrome_message_n <= ~in_word[MSG_BITS-1:0];
    syndrome_0_q <= syndrome_0;
    syndrome_1_q <= syndrome_1;
  end

  // Locate single errors
  // Guess k stands for an error at symbol 15-k.
  for (genvar codeword = 0; codeword < CODEWORDS; codeword++) begin : g_guess
    for (genvar power = 0; power < SYMBOLS; power++) begin : g_power
      localparam logic [7:0] LOCATOR = gf_alpha_pow(power);
      assign guess[codeword][power] = gf_mul(syndrome_0_q[codeword], LOCATOR);
    end
  end

  always_comb begin
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      for (int power = 0; power < SYMBOLS; power++) begin
        hit[codeword][power] = syndrome_1_q[codeword] == guess[codeword][power];
      end
      clean[codeword] = (syndrome_0_q[codeword] == 8'h00) & (syndrome_1_q[codeword] == 8'h00);
      correctable[codeword] = (syndrome_0_q[codeword] != 8'h00) & (syndrome_1_q[codeword] != 8'h00) & (|hit[codeword]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locate_valid <= 1'b0;
      locate_abort <= 1'b0;
    end else begin
      locate_valid <= syndrome_valid;
      locate_abort <= syndrome_abort;
    end
  end

  always_ff @(posedge clk) begin
    locate_index <= syndrome_index;
    locate_message <= ~syndrome_message_n;
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      error_value[codeword] <= syndrome_0_q[codeword];
      for (int symbol = 0; symbol < MESSAGE_SYMBOLS; symbol++) begin
        error_symbol[codeword][symbol] <= correctable[codeword] & hit[codeword][SYMBOLS-1-symbol];
      end
      locate_corrected[codeword] <= correctable[codeword];
      locate_uncorrectable[codeword] <= ~clean[codeword] & ~correctable[codeword];
    end
  end

  // Correct the message bytes
  always_comb begin
    repaired = locate_message;
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      for (int symbol = 0; symbol < MESSAGE_SYMBOLS; symbol++) begin
        if (error_symbol[codeword][symbol]) begin
          repaired[8*symbol_byte(codeword, symbol) +: 8] = locate_message[8*symbol_byte(codeword, symbol) +: 8] ^ error_value[codeword];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_abort <= 1'b0;
    end else begin
      out_valid <= locate_valid;
      out_abort <= locate_abort;
    end
  end

  always_ff @(posedge clk) begin
    out_index <= locate_index;
    out_message <= repaired;
    out_corrected <= locate_corrected;
    out_uncorrectable <= locate_uncorrectable;
  end

endmodule
