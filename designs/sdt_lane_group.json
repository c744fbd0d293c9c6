{
  "top": "sdt_lane_group",
  "files": [
    "rtl/sdt_pkg.sv",
    "rtl/sdt_clock_gate.sv",
    "rtl/sdt_sram_2p256x32.sv",
    "rtl/sdt_lane.sv",
    "rtl/sdt_history.sv",
    "rtl/sdt_lane_regs.sv",
    "rtl/sdt_lane_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sdt_lane_group_tb",
    "files": [
      "tb/sdt_ref_pkg.sv",
      "tb/sdt_lane_group_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=extremes",
      "+test=extremes +seed=3",
      "+test=lock",
      "+test=lock +seed=2",
      "+test=errors",
      "+test=match",
      "+test=disable",
      "+test=disable +seed=3",
      "+test=registers",
      "+test=history",
      "+test=reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/sdt_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sdt_lane_group/config.mk",
    "sdc": [
      "constraints/sdt_lane_group.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}