// Load enable duty monitor

module c2c_duty_monitor #(
  parameter int CORE_SIGNALS = 1,
  parameter int RX_SIGNALS = 1,
  parameter int TX_SIGNALS = 1
) (
  input logic                    core_clk,
  input logic                    core_rst_n,
  input logic                    rx_clk,
  input logic                    rx_rst_n,
  input logic                    tx_clk,
  input logic                    tx_rst_n,
  input logic                    traffic_start,
  input logic                    traffic_end,
  input logic [CORE_SIGNALS-1:0] core_load,
  input logic [RX_SIGNALS-1:0]   rx_load,
  input logic [TX_SIGNALS-1:0]   tx_load
);

  longint core_cycles;
  longint rx_cycles;
  longint tx_cycles;
  longint core_count [CORE_SIGNALS];
  longint rx_count [RX_SIGNALS];
  longint tx_count [TX_SIGNALS];

  // Totals at the first vector in and the last vector out
  bit     started;
  bit     ended;
  longint start_cycles [3];
  longint end_cycles [3];
  realtime start_time;
  realtime end_time;
  longint core_start [CORE_SIGNALS];
  longint rx_start [RX_SIGNALS];
  longint tx_start [TX_SIGNALS];
  longint core_end [CORE_SIGNALS];
  longint rx_end [RX_SIGNALS];
  longint tx_end [TX_SIGNALS];

  initial begin
    core_cycles = 0;
    rx_cycles = 0;
    tx_cycles = 0;
    started = 0;
    ended = 0;
    foreach (core_count[index]) core_count[index] = 0;
    foreach (rx_count[index]) rx_count[index] = 0;
    foreach (tx_count[index]) tx_count[index] = 0;
  end

  // Count each domain's cycles once its synchronized reset is released
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      core_cycles++;
      for (int index = 0; index < CORE_SIGNALS; index++) begin
        if (core_load[index] === 1'b1) core_count[index]++;
      end
    end
  end

  always @(posedge rx_clk) begin
    if (rx_rst_n === 1'b1) begin
      rx_cycles++;
      for (int index = 0; index < RX_SIGNALS; index++) begin
        if (rx_load[index] === 1'b1) rx_count[index]++;
      end
    end
  end

  always @(posedge tx_clk) begin
    if (tx_rst_n === 1'b1) begin
      tx_cycles++;
      for (int index = 0; index < TX_SIGNALS; index++) begin
        if (tx_load[index] === 1'b1) tx_count[index]++;
      end
    end
  end

  // Take the totals on the core edge, before this edge's counts are added
  always @(negedge core_clk) begin
    if (!started && traffic_start === 1'b1) begin
      started = 1;
      start_time = $realtime;
      start_cycles = '{core_cycles, rx_cycles, tx_cycles};
      core_start = core_count;
      rx_start = rx_count;
      tx_start = tx_count;
    end
    if (started && traffic_end === 1'b1) begin
      ended = 1;
      end_time = $realtime;
      end_cycles = '{core_cycles, rx_cycles, tx_cycles};
      core_end = core_count;
      rx_end = rx_count;
      tx_end = tx_count;
    end
  end

  // Print one line per signal for the duty script
  final begin
    string name;
    name = $sformatf("%m");
    $display("DUTY %s cycles core %0d rx %0d tx %0d", name, core_cycles, rx_cycles, tx_cycles);
    if (started && ended) begin
      $display("DUTY %s traffic core %0d rx %0d tx %0d ns %0.3f %0.3f", name, end_cycles[0] - start_cycles[0],
               end_cycles[1] - start_cycles[1], end_cycles[2] - start_cycles[2], start_time, end_time);
    end
    for (int index = 0; index < CORE_SIGNALS; index++) begin
      $display("DUTY %s load core %0d %0d %0d", name, index, core_count[index],
               (started && ended) ? core_end[index] - core_start[index] : -1);
    end
    for (int index = 0; index < RX_SIGNALS; index++) begin
      $display("DUTY %s load rx %0d %0d %0d", name, index, rx_count[index],
               (started && ended) ? rx_end[index] - rx_start[index] : -1);
    end
    for (int index = 0; index < TX_SIGNALS; index++) begin
      $display("DUTY %s load tx %0d %0d %0d", name, index, tx_count[index],
               (started && ended) ? tx_end[index] - tx_start[index] : -1);
    end
  end

endmodule
