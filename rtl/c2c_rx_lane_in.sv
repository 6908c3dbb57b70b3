// Receive input register and lane markers

module c2c_rx_lane_in
  import c2c_pkg::*;
(
  input  logic                 clk,
  input  logic [WORD_BITS-1:0] phy_rx_data,
  output logic [WORD_BITS-1:0] word,
  output logic [LANES-1:0]     marker
);

  logic [WORD_BITS-1:0] pin_word;
  logic [WORD_BITS-1:0] held_word_n;
  logic [4:0]           idle_count [LANES];

  // Register the word at the pins on the falling edge
  // The PHY changes its data at the rising edge of the word clock that it
  // forwards, so a rising-edge capture behind the clock tree needed hold
  // delay on every input. The falling edge samples the middle of the word.
  always_ff @(negedge clk) begin
    pin_word <= phy_rx_data;
  end

  // Hold the word on the rising edge
  // Only this register follows the falling-edge one, with no logic between,
  // so that the high phase of the word clock may last 40% to 60% of its
  // period while every later path keeps a whole period. It holds the
  // complement: the kit's scan flops have only an inverted output, so each
  // register then takes the one before it straight from that output.
  always_ff @(posedge clk) begin
    held_word_n <= ~pin_word;
  end

  assign word = ~held_word_n;

  // Count idle bytes per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    c2c_rx_idle_count #(
      .IDLE (idle_byte(lane))
    ) u_count (
      .lane_data (word[128*lane +: 128]),
      .count     (idle_count[lane])
    );
  end

  // Register the markers
  // A marker belongs to the word one cycle older than the held word, so it
  // lines up with the first delay tap of the deskew.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      marker[lane] <= idle_count[lane] >= 5'd12;
    end
  end

endmodule
