// Scan shift through the slice netlist

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 3;
  localparam int EXTRA_BITS = 64;
  localparam real HALF_PERIOD = 5.0;

  // Clocks, resets and scan
  logic core_clk = 1'b0;
  logic phy_rx_clk = 1'b0;
  logic phy_tx_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic phy_rx_rst_n = 1'b1;
  logic phy_tx_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs, changed at random while shifting
  logic tx_valid;
  logic tx_first;
  logic tx_reg;
  logic [255:0] tx_data;
  logic [511:0] phy_rx_data;
  logic [2:0] slice_id;
  logic [1:0] slice_position;
  logic [31:0] sched_in;
  logic cfg_fwd_in_valid;
  logic cfg_fwd_in_first;
  logic [31:0] cfg_fwd_in_data;
  logic cfg_ret_in_valid;
  logic cfg_ret_in_first;
  logic [31:0] cfg_ret_in_data;

  // Functional outputs, left open
  wire rx_valid;
  wire rx_first;
  wire rx_last;
  wire rx_error;
  wire rx_reg;
  wire [255:0] rx_data;
  wire [511:0] phy_tx_data;
  wire [31:0] sched_out;
  wire cfg_fwd_out_valid;
  wire cfg_fwd_out_first;
  wire [31:0] cfg_fwd_out_data;
  wire cfg_ret_out_valid;
  wire cfg_ret_out_first;
  wire [31:0] cfg_ret_out_data;

  c2c_slice dut (.*);

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_known [CHAINS];
  int cycles;
  int failed;

  // Randomize the functional inputs
  task automatic shake_inputs();
    tx_valid = 1'($urandom);
    tx_first = 1'($urandom);
    tx_reg = 1'($urandom);
    for (int word = 0; word < 8; word++) begin
      tx_data[32*word +: 32] = $urandom;
    end
    for (int word = 0; word < 16; word++) begin
      phy_rx_data[32*word +: 32] = $urandom;
    end
    slice_id = 3'($urandom);
    slice_position = 2'($urandom);
    sched_in = $urandom;
    cfg_fwd_in_valid = 1'($urandom);
    cfg_fwd_in_first = 1'($urandom);
    cfg_fwd_in_data = $urandom;
    cfg_ret_in_valid = 1'($urandom);
    cfg_ret_in_first = 1'($urandom);
    cfg_ret_in_data = $urandom;
  endtask

  initial begin
    // Read the chain lengths and inversions found in the netlist
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int parity;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), parity)) begin
        $error("scan_shift: no +length%0d or +invert%0d given", chain, chain);
        $finish;
      end
      invert[chain] = parity[0];
      first_known[chain] = -1;
      if (length[chain] + EXTRA_BITS + 1 > cycles) begin
        cycles = length[chain] + EXTRA_BITS + 1;
      end
    end

    // Draw one pattern of chain length plus 64 bits a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < length[chain] + EXTRA_BITS; bit_index++) begin
        pattern[chain].push_back(1'($urandom));
      end
      $display("scan_shift: chain %0d, %0d flops, %0d bits in, inversion %0d",
               chain, length[chain], length[chain] + EXTRA_BITS, invert[chain]);
    end

    // Shift all chains at once, comparing each output before the rising
    // edge. Each input bit is driven 1 ns after a rising edge, as the
    // constraints' input delay has it, so a chain of L shift edges shows it
    // at the read L + 1 cycles later.
    shake_inputs();
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      #(HALF_PERIOD - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        observed = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(observed)) begin
          first_known[chain] = cycle;
        end
        if (cycle > length[chain] && cycle <= length[chain] + EXTRA_BITS) begin
          if ($isunknown(observed)) begin
            unknown[chain]++;
          end else if (observed !== (pattern[chain][cycle - length[chain] - 1] ^ invert[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed,
                       pattern[chain][cycle - length[chain] - 1] ^ invert[chain]);
            end
          end
        end
      end
      #1.0;
      core_clk = 1'b1;
      phy_rx_clk = 1'b1;
      phy_tx_clk = 1'b1;
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'b0;
      end
      #(HALF_PERIOD - 1.0);
      core_clk = 1'b0;
      phy_rx_clk = 1'b0;
      phy_tx_clk = 1'b0;
      shake_inputs();
      if (cycle % 1000 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = mismatches[chain] == 0 && unknown[chain] == 0 && first_known[chain] >= 0
             && first_known[chain] <= length[chain] + 1;
      $display("scan_shift: chain %0d %s: %0d flops, first known output after %0d edges, %0d of %0d bits wrong, %0d unknown",
               chain, pass ? "PASS" : "FAIL", length[chain], first_known[chain], mismatches[chain], EXTRA_BITS,
               unknown[chain]);
      if (!pass) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan_shift: all %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
