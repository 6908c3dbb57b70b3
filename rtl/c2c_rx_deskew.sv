// Receive lane deskew and hunt

module c2c_rx_deskew
  import c2c_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [WORD_BITS-1:0]      word,
  input  logic [LANES-1:0]          marker,
  input  logic                      relock,
  input  logic                      relock_unproven,
  output logic [WORD_BITS-1:0]      deskew_word,
  output logic [LANES-1:0][4:0]     lane_count,
  output logic                      aligned
);

  localparam logic [4:0] AGE_START = 5'd3;
  localparam logic [4:0] AGE_NONE = 5'd18;
  localparam logic [4:0] AGE_FULL = 5'd7;
  localparam logic [4:0] AGE_RUN = 5'd13;
  localparam logic [2:0] RUN_FULL = 3'd6;

  logic [WORD_BITS-1:0] tap_1;
  logic [WORD_BITS-1:0] tap_2_n;
  logic [WORD_BITS-1:0] tap_3;
  logic [2:0]           accepted;
  logic [LANES-1:0]     marker_last;
  logic [LANES-1:0]     rising;
  logic [LANES-1:0]     falling;
  logic                 hunting;
  logic                 searching;
  logic                 advance;
  logic                 inclusive;
  logic [5:0]           steps;
  logic [2:0]           fall_count [LANES];
  logic [4:0]           end_age [LANES];
  logic [4:0]           end_next [LANES];
  logic [4:0]           start_age [LANES];
  logic [4:0]           start_next [LANES];
  logic                 found;
  logic                 lined_up;
  logic [1:0]           delay [LANES];
  logic [4:0]           start_edge [LANES];
  logic [4:0]           end_edge [LANES];
  logic [4:0]           latest_start;
  logic [4:0]           earliest_end;
  logic                 zero_above;
  logic [3:0]           fits;
  logic [3:0]           fits_held;
  logic                 stepping;
  logic [1:0]           limit;
  logic                 limit_none;
  logic                 hit;
  logic [1:0]           hit_delay;
  logic [5:0]           upper;
  logic [WORD_BITS-1:0] select_word;
  logic [4:0]           select_count [LANES];

  // Shift the delay line
  // The middle tap holds the complement, so that each tap takes the one
  // before it straight from the inverted output, the only one that the
  // kit's scan flops have.
  always_ff @(posedge clk) begin
    tap_1 <= word;
    tap_2_n <= ~tap_1;
    tap_3 <= ~tap_2_n;
  end

  // Find rising and falling markers
  // A rising marker is a lane's first idle word after a frame, a falling one
  // its first frame word after idle words. The markers of the first two
  // words after reset belong to words that stood at the pins before the port
  // accepts any, and the first accepted word follows none, so edges count
  // from the second accepted word on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
    end else begin
      accepted <= {accepted[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    marker_last <= marker;
  end

  assign rising = marker & ~marker_last & {LANES{accepted[2]}};
  assign falling = ~marker & marker_last & {LANES{accepted[2]}};

  // Count the words since each lane's falling marker
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        fall_count[lane] <= RUN_FULL;
      end else if (falling[lane]) begin
        fall_count[lane] <= 3'd1;
      end else if (!marker[lane] && fall_count[lane] != RUN_FULL) begin
        fall_count[lane] <= fall_count[lane] + 3'd1;
      end
    end
  end

  // Age each lane's last run of frame words
  // A run is the words between a falling and the next rising marker, and one
  // of six words or more (a far-end reset, or frames back to back) counts as
  // full. The ages of its rising and falling markers start at three so that
  // a delay can be taken off them without going below zero. The hunt ends
  // when every lane has a run whose rising marker came in the last four
  // words. Data can move the rising marker of a run of n words up to 6 - n
  // words early, so such a run is taken for 6 - n words longer. The window is
  // kept that short so that a lane three words late is not paired with its
  // run of the frame before.
  always_comb begin
    found = hunting & ~searching;
    lined_up = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rising[lane]) begin
        end_next[lane] = AGE_START;
        start_next[lane] = AGE_START + {2'b00, fall_count[lane]};
      end else begin
        end_next[lane] = (end_age[lane] == AGE_NONE) ? AGE_NONE : end_age[lane] + 5'd1;
        start_next[lane] = (start_age[lane] == 5'd31) ? 5'd31 : start_age[lane] + 5'd1;
      end
      found = found & (start_next[lane] != end_next[lane]) & (start_next[lane] < AGE_RUN);
      lined_up = lined_up & (end_next[lane] < AGE_FULL);
    end
  end

  // Place the runs of the candidate delays
  // Each lane's run, moved by its delay, must fit in one frame of six words,
  // because vector data can only make frame words look idle.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      end_edge[lane] = end_age[lane] - {3'b000, delay[lane]};
      start_edge[lane] = start_age[lane] - {3'b000, delay[lane]};
    end
    latest_start = start_edge[1];
    earliest_end = end_edge[1];
    for (int lane = 2; lane < LANES; lane++) begin
      latest_start = (start_edge[lane] > latest_start) ? start_edge[lane] : latest_start;
      earliest_end = (end_edge[lane] < earliest_end) ? end_edge[lane] : earliest_end;
    end
    zero_above = (delay[1] == 2'd0) | (delay[2] == 2'd0) | (delay[3] == 2'd0);
    for (int shift = 0; shift < 4; shift++) begin
      logic [4:0] lane_end;
      logic [4:0] lane_start;
      logic [4:0] first;
      logic [4:0] last;
      lane_end = end_age[0] - 5'(shift);
      lane_start = start_age[0] - 5'(shift);
      first = (lane_start > latest_start) ? lane_start : latest_start;
      last = (lane_end < earliest_end) ? lane_end : earliest_end;
      fits[shift] = (first - last <= 5'd6) & (zero_above | (shift == 0));
    end
  end

  // Hold the fits for the next word
  // The search tests in one word and steps in the next, because the test and
  // the step together do not fit in one word clock period.
  always_ff @(posedge clk) begin
    fits_held <= fits;
  end

  // Take the next candidate in falling order
  // Candidates run from the current delays down through lane 0's delay, then
  // down through lanes 1 to 3 as one number, so every hunt after an unproven
  // lock resumes below the delays that failed. The number takes the low bits
  // of the three delays first, so that one lane's delay falls by a word within
  // four steps.
  always_comb begin
    limit = inclusive ? delay[0] : delay[0] - 2'd1;
    limit_none = ~inclusive & (delay[0] == 2'd0);
    hit = 1'b0;
    hit_delay = 2'd0;
    for (int shift = 0; shift < 4; shift++) begin
      if (fits_held[shift] && 2'(shift) <= limit && !limit_none) begin
        hit = 1'b1;
        hit_delay = 2'(shift);
      end
    end
    upper = {delay[3][1], delay[2][1], delay[1][1], delay[3][0], delay[2][0], delay[1][0]} - 6'd1;
  end

  // Run the hunt and the search
  // A hunt after reset or after a proven lock takes the delays that line up
  // the rising markers. They always fit when every rising marker came in the
  // last four words, so the hunt then ends at once, without a search, and the
  // lock can come in the same gap. A hunt after a lock lost before its first
  // good frame searches below the delays of that lock. It keeps the runs seen
  // during that lock, because the frame that lost it has usually ended in the
  // lanes by then, and a search on the next frame would miss a gap of two
  // idle words. A search ends in at most 64 steps of two words, and one that
  // finds nothing clears the runs and hunts again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunting <= 1'b1;
      searching <= 1'b0;
      stepping <= 1'b0;
      advance <= 1'b0;
      inclusive <= 1'b1;
      steps <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        end_age[lane] <= AGE_NONE;
        start_age[lane] <= AGE_NONE;
        delay[lane] <= 2'd0;
      end
    end else if (relock) begin
      hunting <= 1'b1;
      searching <= 1'b0;
      stepping <= 1'b0;
      advance <= relock_unproven;
      for (int lane = 0; lane < LANES; lane++) begin
        end_age[lane] <= relock_unproven ? end_next[lane] : AGE_NONE;
        start_age[lane] <= relock_unproven ? start_next[lane] : AGE_NONE;
      end
    end else if (searching && !stepping) begin
      stepping <= 1'b1;
    end else if (searching) begin
      stepping <= 1'b0;
      if (hit) begin
        hunting <= 1'b0;
        searching <= 1'b0;
        delay[0] <= hit_delay;
      end else if (steps == 6'd63) begin
        searching <= 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          end_age[lane] <= AGE_NONE;
          start_age[lane] <= AGE_NONE;
        end
      end else begin
        inclusive <= 1'b1;
        steps <= steps + 6'd1;
        delay[0] <= 2'd3;
        delay[1] <= {upper[3], upper[0]};
        delay[2] <= {upper[4], upper[1]};
        delay[3] <= {upper[5], upper[2]};
      end
    end else begin
      hunting <= hunting & ~(found & lined_up & ~advance);
      searching <= found & ~(lined_up & ~advance);
      inclusive <= ~advance;
      steps <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        end_age[lane] <= end_next[lane];
        start_age[lane] <= start_next[lane];
        if (found && !advance) begin
          delay[lane] <= (end_next[lane] < AGE_FULL) ? 2'(end_next[lane] - AGE_START) : 2'd3;
        end
      end
    end
  end

  // Select each lane's tap
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (delay[lane])
        2'd0: select_word[128*lane +: 128] = word[128*lane +: 128];
        2'd1: select_word[128*lane +: 128] = tap_1[128*lane +: 128];
        2'd2: select_word[128*lane +: 128] = ~tap_2_n[128*lane +: 128];
        default: select_word[128*lane +: 128] = tap_3[128*lane +: 128];
      endcase
    end
  end

  // Count idle bytes of the deskewed word
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    c2c_rx_idle_count #(
      .IDLE (idle_byte(lane))
    ) u_count (
      .lane_data (select_word[128*lane +: 128]),
      .count     (select_count[lane])
    );
  end

  // Register the deskewed word
  always_ff @(posedge clk) begin
    deskew_word <= select_word;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_count[lane] <= select_count[lane];
    end
  end

  // Flag words taken with settled delays
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else begin
      aligned <= ~hunting & ~relock;
    end
  end

endmodule
