{
  "top": "tweed_tdec",
  "files": [
    "rtl/tdec_pkg.sv",
    "rtl/tdec_sync.sv",
    "rtl/tdec_reset_sync.sv",
    "rtl/tdec_clock_gate.sv",
    "rtl/tdec_lane_buffer.sv",
    "rtl/tdec_lane.sv",
    "rtl/tdec_deskew.sv",
    "rtl/tdec_parser.sv",
    "rtl/tdec_hart_queue.sv",
    "rtl/tdec_return_stack.sv",
    "rtl/tdec_walk_engine.sv",
    "rtl/tdec_codemap_bank.sv",
    "rtl/tdec_codemap_xbar.sv",
    "rtl/tdec_config.sv",
    "rtl/tdec_formatter.sv",
    "rtl/tweed_tdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tweed_tdec_tb",
    "files": [
      "tb/tdec_tb_pkg.sv",
      "tb/tweed_tdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=faults",
      "+test=overflow",
      "+test=load",
      "+test=deskew",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_all",
      "+test=smoke"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tdec_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tweed_tdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_walk_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
