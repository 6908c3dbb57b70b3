// Receive gearbox, 448 to 256 bits

module c2c_rx_gearbox
  import c2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [WORD_BITS-1:0] read_data,
  input  logic                 start,
  output logic                 beat_valid,
  output logic                 beat_first,
  output logic                 beat_last,
  output logic                 beat_error,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic                 ev_error
);

  localparam int STEPS = 12;
  localparam int OFFSETS [7] = '{28, 36, 44, 52, 60, 68, 76};

  logic [STEPS:2]      step;
  logic [55:0][7:0]    older_n;
  logic [55:0][7:0]    newest;
  logic                failed;
  logic                capture;
  logic [3:0][111:0][7:0] window;
  logic [3:0][6:0]     select;
  logic                word_clk;

  // Step through the release, one bit per cycle after the decision
  // Words 0 to 5 of the frame arrive from the macros in steps 2, 3, 5, 6, 8
  // and 10, and steps 3 to 12 carry beats 0 to 9.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[STEPS-1:2], start};
    end
  end

  assign capture = step[2] || step[3] || step[5] || step[6] || step[8] || step[10];

  // Hold the two latest frame words
  // The older word is held as its complement, taken straight from the
  // newest word's inverted output (the kit's scan flops have no other).
  c2c_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    newest <= read_data[MSG_BITS-1:0];
    older_n <= ~newest;
  end

  // Collect uncorrectable codewords of words 1 to 5 and the CRC-32 result
  // The flag clears at the capture of word 0, not at the start, because the
  // next release may start ten cycles after this one, a cycle before this
  // vector's last beat.
  always_ff @(posedge clk) begin
    if (step[2]) begin
      failed <= 1'b0;
    end else if (capture) begin
      failed <= failed || |read_data[451:448] || (step[10] && !read_data[457]);
    end
  end

  // Place the older word below the newest
  // Bytes 0 to 11 of word 0 hold the header and are never selected.
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      window[quarter] = {newest, ~older_n};
    end
  end

  // Register the beat selects a cycle ahead, one copy per quarter of the beat
  // Each select drives every bit of the beat, so the copies split the load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        select[quarter] <= {step[4] || step[11], step[2] || step[9], step[7], step[5], step[3] || step[10],
                            step[8], step[6]};
      end
    end
  end

  always_comb begin
    beat_data = '0;
    for (int index = 0; index < 32; index++) begin
      for (int choice = 0; choice < 7; choice++) begin
        if (select[index / 8][choice]) begin
          beat_data[8*index +: 8] = beat_data[8*index +: 8] | window[index / 8][OFFSETS[choice] + index];
        end
      end
    end
  end

  assign beat_valid = |step[STEPS:3];
  assign beat_first = step[3];
  assign beat_last = step[STEPS];
  assign beat_error = step[STEPS] && failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_error <= 1'b0;
    end else begin
      ev_error <= beat_error;
    end
  end

endmodule
