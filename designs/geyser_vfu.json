{
  "top": "geyser_vfu",
  "files": [
    "rtl/common/vfu_pkg.sv",
    "rtl/common/vfu_clock_gate.sv",
    "rtl/common/vfu_sync.sv",
    "rtl/common/vfu_sram_128x64.sv",
    "rtl/common/vfu_sram_64x256.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "geyser_vfu_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": null,
    "plusargs": [
      "+test=workload",
      "+test=long_latency",
      "+test=random +seed=1",
      "+test=random_hold +seed=2",
      "+test=streams",
      "+test=errors",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/geyser_vfu_reference.sv",
  "macros": ["vfu_slice", "fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/geyser_vfu/config.mk", "sdc": ["constraints/geyser_vfu/flow.sdc"]},
  "goal": {"figure": "vec4_fetch_cost", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
