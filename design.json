{
  "top": "xbar_top",
  "files": [
    "rtl/xbar_port_pkg.sv",
    "rtl/xbar_sync.sv",
    "rtl/xbar_reset_sync.sv",
    "rtl/xbar_clock_mux.sv",
    "rtl/xbar_rx_lane.sv",
    "rtl/xbar_deskew.sv",
    "rtl/xbar_ingress.sv",
    "rtl/xbar_egress.sv",
    "rtl/xbar_tx_fifo.sv",
    "rtl/xbar_tx_lanes.sv",
    "rtl/xbar_port.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_buffer_ram.sv",
    "rtl/xbar_reset_pipe.sv",
    "rtl/xbar_input_buffer.sv",
    "rtl/xbar_output_buffer.sv",
    "rtl/xbar_arbiter.sv",
    "rtl/xbar_crossbar.sv",
    "rtl/xbar_apb.sv",
    "rtl/xbar_registers.sv",
    "rtl/xbar_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "p0_rx0_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p0_rx1_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p0_rx2_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p0_rx3_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p0_tx_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p1_rx0_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p1_rx1_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p1_rx2_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p1_rx3_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p1_tx_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p2_rx0_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p2_rx1_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p2_rx2_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p2_rx3_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p2_tx_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p3_rx0_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p3_rx1_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p3_rx2_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p3_rx3_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p3_tx_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p4_rx0_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p4_rx1_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p4_rx2_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p4_rx3_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p4_tx_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p5_rx0_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p5_rx1_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p5_rx2_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p5_rx3_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p5_tx_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p6_rx0_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p6_rx1_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p6_rx2_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p6_rx3_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p6_tx_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p7_rx0_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p7_rx1_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p7_rx2_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p7_rx3_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p7_tx_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbar_tb",
    "files": [
      "tb/xbar_tb_pkg.sv",
      "tb/xbar_line_card.sv",
      "tb/xbar_apb_driver.sv",
      "tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_tx",
      "+test=reset_tx +seed=5",
      "+test=hotspot",
      "+test=errors",
      "+test=apb",
      "+test=model",
      "+test=test_mode",
      "+test=counters"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/xbar_model.py",
  "macros": [
    "fakeregfile_128x64",
    "xbar_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar_top/config.mk",
    "sdc": [
      "constraints/xbar_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}