# Geyser-VFU

Geyser-VFU is the vertex fetch unit of a GPU shader core. It takes a typed
buffer load for a 32-lane warp, reads the buffer descriptor, computes each
lane's address, merges the lanes that share a 64-byte line into one L1
request, and converts the returned lines into 32-bit results for the register
file. It is built in ASAP7 at 1.0 GHz as two levels: the lane-quad slice
`vfu_slice`, hardened once and placed eight times, and the top `geyser_vfu`.

![geyser_vfu after placement](runs/pictures/geyser_vfu_place.png)

The design is **not signed off**. Both levels are synthesized and placed at
1.0 GHz within 5% of the period at the slow corner. The slice has a clock tree,
but its global route still overflows, so no level is routed and there is no
GDS yet.

## Targets and results

The placement figures of both levels come from commit `99aa704` (run R11,
`make slice-place slice-abstract top-place`), whose flow is the one in this
tree, at a merge width of 4. The tree now builds at M = 2
(`MERGE_WIDTH` is 2, R13), which R12 placed on the same flow; the function
figures below are from R13, at M = 2. The channel width
comes from R4 on `9bfdeac`, whose floorplan is unchanged. The runs are described in [runs/](runs/README.rst).

| target | specification | result | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 GHz | slice: WNS +17.7 ps at placement; top: WNS -4.0 ps, TNS -16 ps at placement (ideal clocks; target -50 ps) | R11 |
| return latency, last beat to first writeback | 11 cycles at most | 9 cycles (`FIGURE return_latency`) | bench `test=workload`, R13 |
| coalesced vec4 FP32 fetch at one beat a cycle | 8 cycles at M = 4, 16 at M = 2 | 16 cycles at M = 2 (`FIGURE vec4_cycles`); 8 at M = 4 | bench `test=workload`, R13 |
| merge width M | 2 to 4, nearest 25,000 slice instances | 2 | R12, R13 |
| slice instances (estimate 25,000) | 50,000 planned size | 32,523 after synthesis, 37,468 placed | R9, R11 |
| top's own instances (estimate 14,000) | 28,000 planned size (42,000 at synthesis) | 41,885 after synthesis, 62,566 placed | R9, R11 |
| slice utilization | 48% at RTL freeze | 50.5% placed | R11 |
| channels between slices | 12 um at most | 11.88 um | R4 |
| SLVT share | 28% of instances at most | slice 1.4%, top 5.7% | R11 |
| static IR drop | 3% per rail | not analysed yet | |
| pre-route RC against extraction | 90% of nets within 10% | not run yet | |
| global route to extracted WNS | within 30 ps | not run yet | |

## Status

Closed:
- Specification, interface, review table and protocol models, in `doc/`.
- Full-size RTL of both levels, one module per file, in `rtl/`.
- Self-checking testbench with a reference model, twelve runs, the 11-cycle
  bound asserted on every in-order fetch, in `tb/`; a four-state Icarus run
  in `tests/xcheck/`.
- Constraints by mode for both levels in `constraints/`, and the sign-off
  configuration in `signoff/` and `designs/`.
- Flow of both levels through detailed placement in `flow/`, with scan
  chains stitched at placement and a floorplan check in `tests/floorplan/`.
- Placed timing at 1.0 GHz at both levels within the target of -50 ps
  (R9, R11), with the coalescer's loop reduced to the pick of the lowest
  run head.
- Coverage and mutants of both levels in CI (lines 99.8% and branches 99.4%
  at the top).

Open (each stands in `signoff/pending`):
- Placed timing at both levels has little margin for the clock tree and
  routing (top -4.0 ps, slice +17.7 ps, R11), and the top's own size is 115
  cells under its limit.
- At M = 2 a sixth mutant survives, the credit logic's test of a first
  beat's staging-buffer wait inverted; it has no test or argument yet (R13).
  The workload run judges only 24 of its 240 fetches for back-to-back issue
  at M = 2, where the tags that the fetches ahead may hold leave too little
  room to be sure of the rest.
- The slice's global route overflows at its east edge, where the hold
  buffers of the beat inputs crowd the margin (R10). Detailed routing, GDS,
  slice views from a routed slice, the top's tree and routing, IR drop and
  the sign-off runs of every check that needs a layout wait for it.

## Using it

You need the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and the Murphi
model checker Rumur (Debian package `rumur`, for `make model` only).

| command | what it does |
|---|---|
| `make ci` | what CI runs (the test command) |
| `make lint` | Verilator lint of the RTL |
| `make bench` | lock, design and bench checks of both levels |
| `make model` | the two Murphi models (outside CI) |
| `make slice-place`, `make top-place` | the flow through detailed placement |
| `make slice-cts`, `make slice-route`, `make slice-final` | the slice's clock tree, routing, and final views with GDS |
| `make slice-signoff` | `signoff run` on the routed slice |
| `make floorplan-check` | the floorplan and scan check of the placed levels |

`THREADS` (default 4) pins the thread count of every run. Build output goes
to `build/`.

Only SIGNOFF PASS from `signoff run` signs a level off. Until then, each
miss stands in `signoff/pending` with its figure and cause.
