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
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "geyser_vfu_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": null,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=long_latency +seed=2",
      "+test=random +seed=3",
      "+test=random_hold +seed=4 +ring_period_ns=5.03",
      "+test=streams +seed=5 +stray_at_cap",
      "+test=errors +seed=6",
      "+test=ring +seed=7",
      "+test=core_reset +seed=8 +verilator+rand+reset+2",
      "+test=ring_reset +seed=9 +verilator+rand+reset+2",
      "+test=both_resets +seed=10 +verilator+rand+reset+2",
      "+test=reset_sweep +seed=11",
      "+test=random +seed=12 +ring_period_ns=4.97"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/geyser_vfu_reference.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vfu_slice/config.mk",
    "sdc": [
      "constraints/vfu_slice/flow.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
