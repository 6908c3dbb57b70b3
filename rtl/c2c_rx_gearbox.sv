// Receive gearbox, 448 to 256 bits

module c2c_rx_gearbox
  import c2c_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [WORD_BITS-1:0] read_data,
  input  logic                 header_capture,
  input  logic                 capture_place,
  input  logic                 release_place,
  input  logic                 start,
  output logic                 beat_valid,
  output logic                 beat_first,
  output logic                 beat_last,
  output logic                 beat_error,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic                 ev_error
);

  localparam int STEPS = 11;
  localparam int OFFSETS [8] = '{12, 28, 36, 44, 52, 60, 68, 76};

  logic [STEPS:2]      step;
  logic [1:0][43:0][7:0] header;
  logic [55:0][7:0]    older;
  logic [55:0][7:0]    newest;
  logic                failed;
  logic                capture;
  logic                shift;
  logic [3:0][111:0][7:0] window;
  logic [3:0][7:0]     select;
  logic [1:0][3:0]     use_header;
  logic [1:0]          header_clk;
  logic                newest_clk;
  logic                older_clk;

  // Step through the release, one bit per cycle after the decision
  // Steps 2 to 11 carry beats 0 to 9, and words 1 to 5 of the frame arrive
  // from the macros in steps 2, 4, 5, 7 and 9.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[STEPS-1:2], start};
    end
  end

  assign capture = step[2] || step[4] || step[5] || step[7] || step[9];
  assign shift = step[4] || step[5] || step[7] || step[9];

  // Hold the header word, bytes 12 to 55, of each of the playout's two places
  for (genvar place = 0; place < 2; place++) begin : g_header
    c2c_clock_gate u_header_gate (
      .clk       (clk),
      .enable    (header_capture && capture_place == 1'(place)),
      .scan_en   (scan_en),
      .gated_clk (header_clk[place])
    );

    always_ff @(posedge header_clk[place]) begin
      header[place] <= read_data[447:96];
    end
  end

  // Hold the two latest frame words
  c2c_clock_gate u_newest_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (newest_clk)
  );

  c2c_clock_gate u_older_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (older_clk)
  );

  always_ff @(posedge newest_clk) begin
    newest <= read_data[MSG_BITS-1:0];
  end

  always_ff @(posedge older_clk) begin
    older <= newest;
  end

  // Collect uncorrectable codewords and the CRC-32 result
  always_ff @(posedge clk) begin
    if (start) begin
      failed <= 1'b0;
    end else if (capture) begin
      failed <= failed || |read_data[451:448] || (step[9] && !read_data[457]);
    end
  end

  // Place the released head's header word or the older word below the newest
  // The header stands in for word 0 in beats 0 and 1, and its bytes 0 to 11
  // are never selected.
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      window[quarter][55:0] = older;
      if (use_header[0][quarter]) begin
        window[quarter][11:0] = '0;
        window[quarter][55:12] = header[0];
      end
      if (use_header[1][quarter]) begin
        window[quarter][11:0] = '0;
        window[quarter][55:12] = header[1];
      end
      window[quarter][111:56] = newest;
    end
  end

  // Register the beat selects a cycle ahead, one copy per quarter of the beat
  // Each select drives every bit of the beat, so the copies split the load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
      use_header <= '0;
    end else begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        select[quarter] <= {step[3] || step[10], step[8], step[6], step[4], step[2] || step[9],
                            step[7], step[5], start};
        use_header[0][quarter] <= (start || step[2]) && !release_place;
        use_header[1][quarter] <= (start || step[2]) && release_place;
      end
    end
  end

  always_comb begin
    beat_data = '0;
    for (int index = 0; index < 32; index++) begin
      for (int choice = 0; choice < 8; choice++) begin
        if (select[index / 8][choice]) begin
          beat_data[8*index +: 8] = beat_data[8*index +: 8] | window[index / 8][OFFSETS[choice] + index];
        end
      end
    end
  end

  assign beat_valid = |step;
  assign beat_first = step[2];
  assign beat_last = step[11];
  assign beat_error = step[11] && failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_error <= 1'b0;
    end else begin
      ev_error <= beat_error;
    end
  end

endmodule
