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
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "geyser_vfu_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": null,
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
    "vfu_slice",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/geyser_vfu/config.mk",
    "sdc": [
      "constraints/geyser_vfu/flow.sdc"
    ]
  },
  "goal": {
    "figure": "vec4_fetch_cost",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
