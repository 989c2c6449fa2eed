{
  "top": "xpic",
  "files": [
    "rtl/xpic_clock_gate.sv",
    "rtl/xpic_sync.sv",
    "rtl/xpic_reset_sync.sv",
    "rtl/xpic_ring.sv",
    "rtl/xpic_cfx.sv",
    "rtl/xpic_sram_2p.sv",
    "rtl/xpic_seq.sv",
    "rtl/xpic_smp.sv",
    "rtl/xpic_hist.sv",
    "rtl/xpic_lane.sv",
    "rtl/xpic_lms.sv",
    "rtl/xpic_slc.sv",
    "rtl/xpic_fbm_div.sv",
    "rtl/xpic_fbm_lane.sv",
    "rtl/xpic_fbm.sv",
    "rtl/xpic_regs.sv",
    "rtl/xpic_mon.sv",
    "rtl/xpic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xpic_tb",
    "files": [
      "tb/xpic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=copolar",
      "+test=training",
      "+test=settings",
      "+test=startup",
      "+test=resets",
      "+test=ring",
      "+test=export",
      "+test=extremes",
      "+test=monitor",
      "+test=feedback"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xpic_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xpic_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": 12.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
