{
  "top": "xbar_port",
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
    "rtl/xbar_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "rx0_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx1_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx2_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx3_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tx_clk",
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbar_tb",
    "files": [
      "rtl/xbar_clock_gate.sv",
      "rtl/xbar_buffer_ram.sv",
      "rtl/xbar_reset_pipe.sv",
      "rtl/xbar_input_buffer.sv",
      "rtl/xbar_output_buffer.sv",
      "rtl/xbar_arbiter.sv",
      "rtl/xbar_crossbar.sv",
      "rtl/xbar_apb.sv",
      "rtl/xbar_registers.sv",
      "rtl/xbar_top.sv",
      "rtl/macro/fakeregfile_128x64.sv",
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
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0"
  },
  "spec": "doc/plan.rst",
  "model": "model/xbar_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar_port/config.mk",
    "sdc": [
      "constraints/xbar_port/func.sdc"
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