{
  "top": "vfu_slice",
  "files": [
    "rtl/common/vfu_pkg.sv",
    "rtl/common/vfu_clock_gate.sv",
    "rtl/common/vfu_sync.sv",
    "rtl/common/vfu_sram_128x64.sv",
    "rtl/common/vfu_sram_64x256.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "geyser_vfu_tb",
    "files": ["rtl/top/*.sv", "tb/*.sv"],
    "inc": [],
    "data": null,
    "instance": "dut.u_slice_0",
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
  "macros": ["fakeram7_64x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/vfu_slice/config.mk", "sdc": ["constraints/vfu_slice/flow.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
