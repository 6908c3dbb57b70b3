// Word clock pair of one link

module c2c_tb_word_clock (
  input  longint period_fs,
  input  longint start_ps,
  input  int     phase_ps,
  output logic   tx_clk,
  output logic   rx_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  // Edges are kept in femtoseconds and rounded to picoseconds one by one, so the
  // few-ppm offsets between links accumulate instead of rounding away.
  initial begin
    longint edge_fs;
    longint edge_ps;
    longint now_ps;
    tx_clk = 1'b0;
    rx_clk = 1'b0;
    wait (period_fs > 0);
    now_ps = longint'($realtime / 1ps);
    edge_fs = (now_ps + start_ps) * 1000;
    forever begin
      edge_ps = (edge_fs + 500) / 1000;
      #((edge_ps - now_ps) * 1ps);
      tx_clk = ~tx_clk;
      #(phase_ps * 1ps);
      rx_clk = ~rx_clk;
      now_ps = edge_ps + phase_ps;
      edge_fs = edge_fs + period_fs / 2;
    end
  end

endmodule
