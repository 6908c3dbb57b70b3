{
  "top": "c2c_top",
  "files": [
    "rtl/c2c_pkg.sv",
    "rtl/c2c_clock_gate.sv",
    "rtl/c2c_decoder.sv",
    "rtl/c2c_pulse_sync.sv",
    "rtl/c2c_ram_128x64.sv",
    "rtl/c2c_ram_64x64.sv",
    "rtl/c2c_regs.sv",
    "rtl/c2c_reset_sync.sv",
    "rtl/c2c_ring_node.sv",
    "rtl/c2c_rs_decode.sv",
    "rtl/c2c_rs_encode.sv",
    "rtl/c2c_rx_buffer.sv",
    "rtl/c2c_rx_check.sv",
    "rtl/c2c_rx_deskew.sv",
    "rtl/c2c_rx_framer.sv",
    "rtl/c2c_rx_gearbox.sv",
    "rtl/c2c_rx_handshake.sv",
    "rtl/c2c_rx_idle_count.sv",
    "rtl/c2c_rx_lane_in.sv",
    "rtl/c2c_rx_link.sv",
    "rtl/c2c_rx_playout.sv",
    "rtl/c2c_rx_release.sv",
    "rtl/c2c_rx_stream.sv",
    "rtl/c2c_rx_writer.sv",
    "rtl/c2c_sched.sv",
    "rtl/c2c_slice.sv",
    "rtl/c2c_spine.sv",
    "rtl/c2c_spine_counter.sv",
    "rtl/c2c_sync.sv",
    "rtl/c2c_top.sv",
    "rtl/c2c_tx_buffer.sv",
    "rtl/c2c_tx_framer.sv",
    "rtl/c2c_tx_input.sv",
    "rtl/c2c_tx_path.sv",
    "rtl/c2c_tx_sender.sv",
    "rtl/c2c_tx_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "phy0_rx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "phy0_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "phy1_rx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "phy1_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "phy2_rx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "phy2_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "phy3_rx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "phy3_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "phy4_rx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "phy4_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "phy5_rx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "phy5_tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy0_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy1_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy2_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy3_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy4_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy4_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy5_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy5_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "c2c_tb",
    "files": [
      "tb/c2c_tb_pkg.sv",
      "tb/c2c_tb_word_clock.sv",
      "tb/c2c_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=errors",
      "+test=sync",
      "+test=registers",
      "+test=overload",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_tx",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=lockloss",
      "+test=positions"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/c2c_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "c2c_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/c2c_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": 11.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
