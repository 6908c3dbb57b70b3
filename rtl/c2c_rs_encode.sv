// Reed-Solomon parity of one frame word

module c2c_rs_encode
  import c2c_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [2:0]            in_index,
  input  logic [MSG_BITS-1:0]   in_data,
  output logic                  out_valid,
  output logic [2:0]            out_index,
  output logic [WORD_BITS-1:0]  out_data
);

  localparam int CODEWORDS = 4;
  localparam int DATA_SYMBOLS = 14;
  localparam int DATA_BITS = 8 * DATA_SYMBOLS;

  // Inverse of alpha + 1 by search
  function automatic logic [7:0] inverse_of_3();
    logic [7:0] found;
    found = 8'h00;
    for (int value = 1; value < 256; value++) begin
      if (gf_mul(8'h03, 8'(value)) == 8'h01) begin
        found = 8'(value);
      end
    end
    return found;
  endfunction

  // Evaluate the search once, since elaboration bounds the steps of each call
  localparam logic [7:0] INVERSE_OF_3 = inverse_of_3();

  // Parity bits of each single message bit, s14 in 7:0 and s15 in 15:8
  function automatic logic [15:0][DATA_BITS-1:0] parity_masks();
    logic [15:0][DATA_BITS-1:0] masks;
    logic [7:0] symbol;
    logic [7:0] sum;
    logic [7:0] weighted;
    logic [7:0] parity14;
    logic [7:0] parity15;
    logic [7:0] weight;
    masks = '0;
    for (int index = 0; index < DATA_SYMBOLS; index++) begin
      weight = gf_alpha_pow(15 - index);
      for (int position = 0; position < 8; position++) begin
        symbol = 8'(1) << position;
        sum = symbol;
        weighted = gf_mul(symbol, weight);
        parity14 = gf_mul(sum ^ weighted, INVERSE_OF_3);
        parity15 = sum ^ parity14;
        for (int out = 0; out < 8; out++) begin
          masks[out][8*index+position] = parity14[out];
          masks[8+out][8*index+position] = parity15[out];
        end
      end
    end
    return masks;
  endfunction

  localparam logic [15:0][DATA_BITS-1:0] PARITY_MASKS = parity_masks();

  logic [CODEWORDS-1:0][DATA_BITS-1:0] message;
  logic [CODEWORDS-1:0][15:0]          parity;

  // Gather each codeword, symbol i is word byte 4i + c
  always_comb begin
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      for (int index = 0; index < DATA_SYMBOLS; index++) begin
        message[codeword][8*index +: 8] = in_data[8*(4*index+codeword) +: 8];
      end
      for (int out = 0; out < 16; out++) begin
        parity[codeword][out] = ^(message[codeword] & PARITY_MASKS[out]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Place s14 in bytes 56 to 59 and s15 in bytes 60 to 63
  always_ff @(posedge clk) begin
    out_index <= in_index;
    out_data[MSG_BITS-1:0] <= in_data;
    for (int codeword = 0; codeword < CODEWORDS; codeword++) begin
      out_data[8*(56+codeword) +: 8] <= parity[codeword][7:0];
      out_data[8*(60+codeword) +: 8] <= parity[codeword][15:8];
    end
  end

endmodule
