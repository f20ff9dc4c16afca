# Geyser-VFU

Geyser-VFU is the vertex fetch unit of a GPU shader core. It takes a typed
buffer load for a 32-lane warp, reads the buffer descriptor, computes each
lane's address, merges the lanes that share a 64-byte line into one L1
request, and converts the returned lines into 32-bit results for the register
file. It is built in ASAP7 at 1.0 GHz as two levels: the lane-quad slice
`vfu_slice`, hardened once and placed eight times, and the top `geyser_vfu`.

![geyser_vfu after placement](runs/pictures/geyser_vfu_place.png)

The design is **not signed off**. Both levels are synthesized and placed at
1.0 GHz. The slice has been taken once to GDS and through `signoff run`,
dirty: its router was stopped after six iterations with 3,260 violations
left in one macro channel, and setup misses by 35.4 ps after extraction
(R14). The top is placed, with its worst path 76.7 ps short at the slow
corner, and has no tree or routing yet.

![vfu_slice final layout, run R14](runs/pictures/vfu_slice_final.png)

## Targets and results

The physical figures come from run R14, on the tree of commit `9916d8b`
(M = 2) with the route, router-limit and GDS fixes that followed it
(`a7498a8`, `86f1be7`); the function figures
come from R13, on commit `d019c85`. The channel width comes from R4 on
`9bfdeac`, whose top floorplan is unchanged. The runs are described in
[runs/](runs/README.rst).

| target | specification | result | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 GHz | slice: WNS +62.4 ps at placement, -20.3 ps after the tree, -34.4 ps at global route, -35.4 ps extracted (`signoff run`, 131 of 12,857 endpoints; hold -3.1 ps at FF); top: WNS -76.7 ps, TNS -1,078 ps at placement (ideal clocks; target -50 ps) | R14 |
| return latency, last beat to first writeback | 11 cycles at most | 9 cycles (`FIGURE return_latency`) | bench `test=workload`, R13 |
| coalesced vec4 FP32 fetch at one beat a cycle | 8 cycles at M = 4, 16 at M = 2 | 16 cycles at M = 2 (`FIGURE vec4_cycles`); 8 at M = 4 | bench `test=workload`, R13 |
| merge width M | 2 to 4, nearest 25,000 slice instances | 2 | R12, R13 |
| slice instances (estimate 25,000) | 50,000 planned size | 30,994 after synthesis, 35,904 placed, 42,117 at global route | R12, R14 |
| top's own instances (estimate 14,000) | 28,000 planned size (42,000 at synthesis) | 41,884 after synthesis, 62,039 placed | R12, R14 |
| slice utilization | 48% at RTL freeze | 48.9% placed | R14 |
| channels between slices | 12 um at most | 11.88 um | R4 |
| SLVT share | 28% of instances at most | slice 0.9%, top 4.6% placed | R14 |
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
  chains stitched at placement and a floorplan check in `tests/floorplan/`;
  the slice's clock tree, global and detailed route, final and GDS stages.
- The merge width of 2, which brings the slice nearest its estimate (R12,
  R13).
- Coverage and mutants of both levels in CI (at M = 2, lines 99.8% and
  branches 99.5% at the top, 100% of both in the slice, R13).

Open (the sign-off items among these stand in `signoff/pending`):
- The top's placed timing misses the -50 ps target at M = 2: -76.7 ps on
  the coalescer's head loop between its two address sets, mostly wire
  buffers (R14; R12 read -42.6 ps on the same RTL). Its own size is 116
  cells under its limit.
- The slice's detailed route does not converge: routed to the end it fell
  from 21,994 violations to 750 in two hours and was stopped; the first
  full pass stops the router after six iterations, which leaves 3,260, nearly
  all in the channel between the low queue pair, with the DRC and LVS
  markers (61 shorts) that follow from them (R14).
- The slice's clock tree misses its slew limit of 60 ps at the beat input
  gate (100.2 ps on the final layout) and spreads the flops over 121.3 ps;
  setup after extraction is -35.4 ps on beat inputs that hold repair padded
  with delay cells, to be traded back by an ECO stage that is not written yet
  (R14).
- The final netlist of R14 could not be read by the sign-off command's
  netlist checks (equivalence, structure, crossings, power, IR), because
  the tree stage gave a buffer and its net one name; the flow is fixed and
  not yet rerun.
- At M = 2 a sixth mutant survives, the credit logic's test of a first
  beat's staging-buffer wait inverted; it has no test or argument yet (R13).
  The workload run judges only 24 of its 240 fetches for back-to-back issue
  at M = 2, where the tags that the fetches ahead may hold leave too little
  room to be sure of the rest.
- Slice views from the routed slice; the top's tree (its first try balanced
  against the placed slice views with a 3.5 ns chain, R14) and routing; the
  own scripts of the first full pass (flat timing, IR sum, RC fit, global
  route against extracted WNS); RTL freeze.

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
