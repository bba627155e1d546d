{
  "top": "fce",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_receiver.sv",
    "rtl/fail_extractor.sv",
    "rtl/fail_bank.sv",
    "rtl/compactor_expander.sv",
    "rtl/lane_pipe.sv",
    "rtl/head_buffer.sv",
    "rtl/ordered_merge.sv",
    "rtl/dedup_window.sv",
    "rtl/record_writer.sv",
    "rtl/register_bridge.sv",
    "rtl/ahb_slave.sv",
    "rtl/fce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "stb_clk0",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "stb_clk1",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "stb_clk2",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "stb_clk3",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "fab_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fce_tb",
    "files": [
      "tb/fce_tb_pkg.sv",
      "tb/fce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=split",
      "+test=backpressure",
      "+test=overflow",
      "+test=skew",
      "+test=ahb",
      "+test=core_reset",
      "+test=fab_reset",
      "+seed=1",
      "+seed=2",
      "+test=cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fce_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
