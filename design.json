{
  "top": "bcr",
  "files": [
    "rtl/bcr_sync.sv",
    "rtl/bcr_reset_sync.sv",
    "rtl/bcr_clock_gate.sv",
    "rtl/bcr_sram_1024x64.sv",
    "rtl/bcr_sram_256x64.sv",
    "rtl/bcr_ingest.sv",
    "rtl/bcr_ring.sv",
    "rtl/bcr_ring_arbiter.sv",
    "rtl/bcr_tracker.sv",
    "rtl/bcr_warp.sv",
    "rtl/bcr_outq.sv",
    "rtl/bcr_lanes.sv",
    "rtl/bcr_accum.sv",
    "rtl/bcr_norm.sv",
    "rtl/bcr_fit.sv",
    "rtl/bcr_apb.sv",
    "rtl/bcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bcr_tb",
    "files": [
      "tb/bcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=ramp",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=apb",
      "+test=input_errors",
      "+test=apb_release",
      "+test=handshake_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bcr_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bcr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": 4096
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
