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

  localparam logic [2:0] AGE_NONE = 3'd4;

  logic [WORD_BITS-1:0] tap [1:3];
  logic [LANES-1:0]     marker_last;
  logic [LANES-1:0]     rising;
  logic [LANES-1:0]     falling;
  logic [LANES-1:0]     edges;
  logic                 use_falling;
  logic                 hunting;
  logic [2:0]           age [LANES];
  logic [2:0]           age_next [LANES];
  logic                 found;
  logic [1:0]           delay [LANES];
  logic [WORD_BITS-1:0] select_word;
  logic [4:0]           select_count [LANES];

  // Shift the delay line
  always_ff @(posedge clk) begin
    tap[1] <= word;
    tap[2] <= tap[1];
    tap[3] <= tap[2];
  end

  // Find rising and falling markers
  // A rising marker is a lane's first idle word after a frame, a falling one
  // its first frame word after idle words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_last <= '1;
    end else begin
      marker_last <= marker;
    end
  end

  assign rising = marker & ~marker_last;
  assign falling = ~marker & marker_last;

  // Choose the edge of the hunt
  // A hunt takes the frames' ends, unless the lock that the last hunt gave
  // was lost before its first good header. The next hunt then takes the
  // other edge, so that vector data that looks idle in a lane of a frame's
  // last word, or of its first word, cannot mislead two hunts in a row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_falling <= 1'b0;
    end else if (relock) begin
      use_falling <= relock_unproven && !use_falling;
    end
  end

  assign edges = use_falling ? falling : rising;

  // Age the last marker edge of each lane
  // Age 4 means no edge in the last four words.
  always_comb begin
    found = hunting;
    for (int lane = 0; lane < LANES; lane++) begin
      if (edges[lane]) begin
        age_next[lane] = 3'd0;
      end else if (age[lane] == AGE_NONE) begin
        age_next[lane] = AGE_NONE;
      end else begin
        age_next[lane] = age[lane] + 3'd1;
      end
      found = found & (age_next[lane] != AGE_NONE);
    end
  end

  // Run the hunt
  // The lane whose edge came last has age 0, so each lane's age is its delay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunting <= 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        age[lane] <= AGE_NONE;
        delay[lane] <= 2'd0;
      end
    end else if (relock) begin
      hunting <= 1'b1;
    end else if (hunting) begin
      hunting <= ~found;
      for (int lane = 0; lane < LANES; lane++) begin
        age[lane] <= found ? AGE_NONE : age_next[lane];
        if (found) begin
          delay[lane] <= age_next[lane][1:0];
        end
      end
    end
  end

  // Select each lane's tap
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (delay[lane])
        2'd0: select_word[128*lane +: 128] = word[128*lane +: 128];
        2'd1: select_word[128*lane +: 128] = tap[1][128*lane +: 128];
        2'd2: select_word[128*lane +: 128] = tap[2][128*lane +: 128];
        default: select_word[128*lane +: 128] = tap[3][128*lane +: 128];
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
