// Four-state reset check

`timescale 1ns/1ps

`ifndef RESET_X_TOP
`define RESET_X_TOP c2c_top
`endif
`ifndef RESET_X_SLICES
`define RESET_X_SLICES 6
`endif

module reset_x_tb;

  localparam int SLICES = `RESET_X_SLICES;
  localparam realtime CORE_HALF = 0.339ns;
  localparam realtime WORD_HALF = 0.60235ns;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;
  localparam logic [511:0] IDLE_WORD = {{16{8'hB7}}, {16{8'hB6}}, {16{8'hB5}}, {16{8'hB4}}};

  logic         slice_tx_valid [SLICES];
  logic         slice_tx_first [SLICES];
  logic         slice_tx_reg [SLICES];
  logic [255:0] slice_tx_data [SLICES];
  logic         slice_phy_rx_clk [SLICES];
  logic         slice_phy_rx_rst_n [SLICES];
  logic [511:0] slice_phy_rx_data [SLICES];
  logic         slice_phy_tx_clk [SLICES];
  logic         slice_phy_tx_rst_n [SLICES];

  function automatic int count_unknown(int width, logic [511:0] value);
    int count = 0;
    for (int index = 0; index < width; index++) begin
      if ($isunknown(value[index])) count++;
    end
    return count;
  endfunction

  `include "ports.svh"

  `RESET_X_TOP dut (.*);

  // Hold every input idle
  initial begin
    sync_pulse = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_tx_valid[slice] = 1'b0;
      slice_tx_first[slice] = 1'b0;
      slice_tx_reg[slice] = 1'b0;
      slice_tx_data[slice] = '0;
      slice_phy_rx_data[slice] = IDLE_WORD;
    end
  end

  // Run every clock from the start, each word clock at its own phase
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    initial begin
      slice_phy_rx_clk[slice] = 1'b0;
      #(0.07ns * slice + 0.03ns);
      forever #(WORD_HALF) slice_phy_rx_clk[slice] = ~slice_phy_rx_clk[slice];
    end

    initial begin
      slice_phy_tx_clk[slice] = 1'b0;
      #(0.11ns * slice + 0.05ns);
      forever #(WORD_HALF) slice_phy_tx_clk[slice] = ~slice_phy_tx_clk[slice];
    end

    // Hold each word reset for the minimum length of its own clock
    initial begin
      slice_phy_rx_rst_n[slice] = 1'b0;
      repeat (RESET_CYCLES) @(posedge slice_phy_rx_clk[slice]);
      slice_phy_rx_rst_n[slice] <= 1'b1;
    end

    initial begin
      slice_phy_tx_rst_n[slice] = 1'b0;
      repeat (RESET_CYCLES) @(posedge slice_phy_tx_clk[slice]);
      slice_phy_tx_rst_n[slice] <= 1'b1;
    end
  end

  initial begin
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
  end

  // Check every control output in every core cycle after the core reset
  initial begin
    logic control [CONTROL_COUNT];
    int first_unknown [CONTROL_COUNT];
    int unknown_cycles [CONTROL_COUNT];
    int misses;

    misses = 0;
    $display("reset_x: %0d control outputs checked, %0d data outputs excluded", CONTROL_COUNT, DATA_COUNT);
    for (int index = 0; index < DATA_COUNT; index++) begin
      $display("reset_x: data output %s excluded", data_name(index));
    end
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
    end

    // Show the four-state start before the first clock edge
    #0.2ns;
    sample_controls(control);
    misses = 0;
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if ($isunknown(control[index])) misses++;
    end
    $display("reset_x: %0d of %0d control outputs unknown before the first edge", misses, CONTROL_COUNT);
    misses = 0;

    @(posedge core_rst_n);
    $display("reset_x: core reset released at %0.3f ns, checking %0d cycles", $realtime, CHECK_CYCLES);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      sample_controls(control);
      for (int index = 0; index < CONTROL_COUNT; index++) begin
        if ($isunknown(control[index])) begin
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
            $display("reset_x: MISS %s is %b in cycle %0d after reset", control_name(index), control[index], cycle);
          end
          unknown_cycles[index]++;
        end
      end

      // Report unknown data bits now and then, as information
      if (cycle == 0 || cycle == 100 || cycle == CHECK_CYCLES - 1) begin
        automatic int unknown_buses = 0;
        for (int index = 0; index < DATA_COUNT; index++) begin
          if (data_unknown_bits(index) > 0) begin
            unknown_buses++;
            $display("reset_x: cycle %0d, %s has %0d unknown bits %s", cycle, data_name(index),
                     data_unknown_bits(index), data_bits(index));
          end
        end
        $display("reset_x: cycle %0d, %0d of %0d data outputs hold unknown bits", cycle, unknown_buses, DATA_COUNT);
      end
    end

    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (first_unknown[index] >= 0) begin
        misses++;
        $display("reset_x: MISS %s unknown in %0d of %0d cycles", control_name(index), unknown_cycles[index], CHECK_CYCLES);
      end
    end
    if (misses == 0) begin
      $display("reset_x: PASS, %0d control outputs known in all %0d cycles", CONTROL_COUNT, CHECK_CYCLES);
    end else begin
      $error("reset_x: FAIL, %0d of %0d control outputs unknown after reset", misses, CONTROL_COUNT);
    end
    $finish;
  end

endmodule
