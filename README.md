# Geyser-VFU

Geyser-VFU is the vertex fetch unit of a GPU shader core. It takes a typed
buffer load for a 32-lane warp, reads the buffer descriptor, computes each
lane's address, merges the lanes that share a 64-byte line into one L1
request, and converts the returned lines into 32-bit results for the register
file. It is built in ASAP7 at 1.0 GHz as two levels: the lane-quad slice
`vfu_slice`, hardened once and placed eight times, and the top `geyser_vfu`.

## Status

The design is **not signed off**: `signoff run` ends OPEN at both levels.
The figures in this README come from the RTL of
commit `01dd777` (the ring node, credit logic and ring crossing mended, run
R26), laid out in run R29 (the slice, flow of commit `52396fe`) and run R30
(the top, flow of commit `70cee84`); their records are in
[runs/](runs/README.rst). Each miss stands in `signoff/pending` with its
figure and cause. The RTL is frozen at commit `d019c85`; the three mends
since each came with a bench test that failed before it.

- Slice: routed to GDS with no router violation, post-route ECO rerouted
  clean; `signoff run` OPEN on slack (-78.5 ps setup on 11 endpoints, hold
  +1.0 ps), clocks (flops spread over 185.6 ps) and electrical (858 pins
  over the 200 ps slew limit); DRC and LVS pass (R29, the same figures as
  R18 and R24).
- Top: routed to GDS on the slice's views with the layer RC fitted to the
  slice's extraction and no post-route ECO: global route -82.5 ps with no
  overflow, detailed route capped at twenty iterations with 271 router
  violations, -258.5 ps extracted. `signoff run` OPEN on slack (setup
  -255.3 ps on 705 of 24,121 endpoints; hold -69.4 ps at SS, -64.4 ps at
  FF), clocks, electrical, routing (267 markers), DRC (16 markers), LVS (18
  shorts), IR (a `tool:` row) and levels (R30).
- Function: the bench (twelve runs, the 11-cycle return bound asserted on
  every in-order fetch), gate-level simulation, coverage (lines 99.8%,
  branches 99.5% at the top) and the mutant bars pass in both levels'
  sign-off runs (R29, R30); `make scan-sim-slice` and `make scan-sim-top`
  pass.

![vfu_slice final layout, run R18](runs/pictures/vfu_slice_final.png)
![geyser_vfu final layout, run R30](runs/pictures/geyser_vfu_final.png)

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 GHz | slice: -63.9 ps at global route, -78.5 ps extracted after its ECO (`signoff run`, 11 of 12,857 endpoints, TNS -0.38 ns; hold +1.0 ps); top: -79.3 ps placed (ideal clocks), -165.4 ps after the tree, -82.5 ps at global route after repair (TNS -3.49 ns; hold -43.8 ps, -32.7 ps at FF), -258.5 ps extracted without an ECO; `signoff run` -255.3 ps on 705 of 24,121 endpoints (TNS -33.14 ns), hold -69.4 ps at SS, -64.4 ps at FF | R29, R30 |
| return latency, last beat to first writeback | 11 cycles at most | 11 cycles (`FIGURE return_latency`) | bench `test=workload`, R26 |
| coalesced vec4 FP32 fetch at one beat a cycle | 8 cycles at M = 4, 16 at M = 2 | 16 cycles at M = 2 with the L1 using each credit one, two or three edges after it is granted (`FIGURE vec4_cycles`, the worst of the three); 8 at M = 4 | bench `test=workload`, R26 |
| merge width M | 2 to 4, nearest 25,000 slice instances | 2 | R12, R13 |
| slice instances (estimate 25,000) | 50,000 planned size | 30,994 after synthesis, 42,556 at global route | R29 |
| top's own instances (estimate 14,000) | 28,000 planned size (42,000 at synthesis) | 41,982 after synthesis, 64,809 placed, 81,484 at global route (265,382 final with fill) | R30 |
| slice utilization | 48% at RTL freeze | 49.2% placed | R15, R29 |
| channels between slices | 12 um at most | 11.88 um | R4 |
| SLVT share | 28% of instances at most | slice 2.3% final; top 9.4% placed, 9.2% at global route, 7.2% final with fill | R29, R30 |
| static IR drop | 3% per rail | slice: no miss in its `signoff run` (R29); top: 4.01% on VDD in `signoff run` (a `tool:` row, below); `make ir-sum`: sum 2.791% on VDD and 2.339% on VSS, but the top alone 2.243% on VDD against its 2.0% share, so it fails | R30 |
| pre-route RC against extraction | 90% of nets within 10% | slice 47.6% with the fitted RC, 33.3% with the kit's (R30 check on R29's layout); top 41.0% with the fit, 23.8% with the kit's | R30 |
| global route to extracted WNS | within 30 ps, no endpoint that met failing | slice 14.5 ps apart, one endpoint (R30 check on R29's layout); top -82.5 ps at global route, -258.5 ps extracted, 176.0 ps apart, 182 endpoints | R30 |

## Open

Every item below has a row in `signoff/pending` with its figures.

- Top timing (`geyser_vfu:slack`): the coalescer's cone from its set heads
  to `base_line` and `base_carry` crosses the west strip, reads -82.5 ps
  at global route and -258.5 ps extracted; the clock tree is about
  1,000 ps deep, so the 5% derates cost up to 100 ps on paths whose
  branches part near the root. Hold misses on the extracted wires are not
  repaired: the top's plan runs no post-route ECO (`plan(eco) 0`), since
  the ECO's reroute left the top with more router violations or worse
  setup each time it ran (R22, R23, R28).
- Top routing, DRC and LVS (`geyser_vfu:routing`, `drc`, `lvs`): the
  router's markers lie at the slices' west edge pins and the channels'
  west ends on M2 to M4.
- Top clocks and slew (`geyser_vfu:clocks`, `electrical`): insertion
  1,080.9 ps against 800 ps, flops spread over 119.2 ps at SS, slices'
  leads 457.3 to 546.8 ps against the 470 to 540 ps window, 1,563 pins
  over the slew limit at SS.
- Slice (`vfu_slice:slack`, `clocks`, `electrical`): -78.5 ps on the cone
  from the writeback command register to lane 3's converter, flops spread
  over 185.6 ps, 858 pins over the slew limit.
- The detailed-route gate (`route-start-gate`): detailed routing starts
  from -70 ps at the slice and -90 ps at the top, not from -20 ps.
- The RC fit and the global-route comparison (`rc-check`, `grt-check`):
  the fit puts 47.6% of the slice's nets and 41.0% of the top's within
  10%, against 90%.
- Flat timing, the final check and the IR sum (`flat-timing`,
  `final-check`, `geyser_vfu:ir`): flat timing misses setup and hold as
  sign-off does; the slice's final utilization is 56.2% against 48%; the
  top's own drop in `make ir-sum` is 2.243% against its 2% share.
- Six mutants survive (`mutant-survivors`), and repair buffers have no
  supply pins on a net until the final stage (`supply-pins`).

The slice's `5_route.sig` does not match its `5_global_route.odb`, which
was rebuilt after the slice was routed (R29); R30 therefore held the
slice's results with `make -o`, and a plain `make` on this build folder
would route the slice again and rebuild the top. A make from an empty
folder, make runs every stage of both levels from the committed files; both levels were
last built from an empty folder in R29 (the top to its global route).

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
| `make slice-eco` | the slice's post-route ECO (`5_eco.odb`, which the final stage reads) |
| `make top-eco` | the top's `5_eco.odb`: its plan sets `plan(eco) 0`, so this is the routed database |
| `make slice-signoff` | `signoff run` on the routed slice |
| `make slice-abstract` | the slice's LEF and Liberty views for the top, one corner a session |
| `make top-cts`, `make top-route`, `make top-final`, `make top-signoff` | the same for the top |
| `make signoff` | both levels to GDS, `signoff run` on each, and every check below (hours) |
| `make scan-sim-slice`, `make scan-sim-top` | scan-shift simulation of the final netlists |
| `make flat-timing` | flat timing of both levels in OpenSTA |
| `make ir-sum` | static IR drop of both levels added per rail |
| `make rc-check`, `make grt-check` (`LEVEL=`) | pre-route RC against extraction, and global route against extracted timing |
| `make rc-fit RC_RUN=...` | fit the layer RC to a routed level (writes `flow/setup/layer_rc.tcl`) |
| `make floorplan-check` | the floorplan and scan check of the placed levels |

`THREADS` (default 4) pins the thread count of every run; results repeat
exactly only at the same count. Build output goes to `build/`.

The post-route ECO script (`flow/scripts/eco.tcl`) runs in the slice's flow.
The top last ran it in R25 on commit `0baccdc` (with each slice's clock
trimmed, R23) and in R28 on commit `8394299`; the top's plan has not asked
for it since R30.

Only SIGNOFF PASS from `signoff run` signs a level off. One row of
`signoff/pending` starts with `tool:`, where the command cannot serve the
design: the top's static IR drop, which it computes with each hardened
slice's power put at the middle of the slice's pin shapes; `make ir-sum`,
which takes each slice's current where the top's vias land, stands in for
it (R22).
