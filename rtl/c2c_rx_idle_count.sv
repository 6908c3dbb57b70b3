// Idle byte count of one lane

module c2c_rx_idle_count #(
  parameter logic [7:0] IDLE = 8'hB4
) (
  input  logic [127:0] lane_data,
  output logic [4:0]   count
);

  logic [15:0] match;
  logic [1:0]  sum_2 [8];
  logic [2:0]  sum_4 [4];
  logic [3:0]  sum_8 [2];

  // Compare each byte with the idle byte
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      match[j] = lane_data[8*j +: 8] == IDLE;
    end
  end

  // Add the matches as a balanced tree
  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      sum_2[pair] = {1'b0, match[2*pair]} + {1'b0, match[2*pair+1]};
    end
    for (int quad = 0; quad < 4; quad++) begin
      sum_4[quad] = {1'b0, sum_2[2*quad]} + {1'b0, sum_2[2*quad+1]};
    end
    for (int half = 0; half < 2; half++) begin
      sum_8[half] = {1'b0, sum_4[2*half]} + {1'b0, sum_4[2*half+1]};
    end
    count = {1'b0, sum_8[0]} + {1'b0, sum_8[1]};
  end

endmodule
