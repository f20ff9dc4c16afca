# Geyser-VFU

Geyser-VFU is the vertex fetch unit of a GPU shader core. It takes a typed
buffer load for a 32-lane warp, reads the buffer descriptor, computes each
lane's address, merges the lanes that share a 64-byte line into one L1
request, and converts the returned lines into 32-bit results for the register
file. It is built in ASAP7 at 1.0 GHz as two levels: the lane-quad slice
`vfu_slice`, hardened once and placed eight times, and the top `geyser_vfu`.

![geyser_vfu after placement, run R26](runs/pictures/geyser_vfu_place.png)

The design is **not signed off**. This paragraph's figures come from runs
R28 and R29 (flow of commits `b667c18` to `6cc5f56`). On the current RTL (the ring node, credit
logic and ring crossing mended in R26), the slice is routed to GDS and its
`signoff run` ends OPEN on 78.5 ps of setup, slew and its clock tree (R29,
as R18). The top's detailed route on the kit's layer RC left 263 router
violations and extracted at -233.1 ps of setup and -117.3 ps of hold
against -61.5 ps at global route, and its ECO's reroute did not converge
(R28, cut off by the machine's replacement). The top's plan now estimates
wires with the layer RC fitted to the slice's extraction; with it the
top's global route ends at -82.5 ps of setup and -43.8 ps of hold, past
the -70 ps gate, so it has no route on the fitted RC (R29). The top has no final layout of the current RTL, so the
figures of its route, ECO, final layout and sign-off run below are R22 to
R25's, on the RTL before the mends (commit `0baccdc`). Before R26, both levels built
under make from an empty build folder (R24), and `make signoff` ran every
level's stages, both `signoff run`s and every check of the project (R25,
on R24's build folder). The slice is routed to GDS without a router, DRC
or LVS error, with a post-route ECO; its `signoff run` ends OPEN on 78.5 ps
of setup after extraction, slew misses and a wide clock tree (R18, run
again in R24, R25 and R26). On the RTL before the mends, the top is routed
to GDS on the slice's views: placement at
-65.4 ps, global route at -50.1 ps with no overflow, detailed route to 110
router violations, and a post-route ECO that trims each slice's clock and
meets hold at every corner (+0.1 ps at FF) but leaves setup at -411.7 ps
and 187 router violations, since its reroute sends the touched nets round
the full west strip (R22 to R25). Its `signoff run` ends OPEN on slack,
clocks, slew, routing (226 markers, 70 shorts), DRC (5 rules, 8 markers),
16 LVS shorts and the level check (R25). Its static IR drop fails in
`signoff run` (3.94%) because the command loads each hardened slice's power
at the middle of its pin shapes; sign-off's own drop script, run again with
the slices' current where the top's vias land, reads 1.79% (on the route
without the ECO), and the project's IR sum passes (a `tool:` row in
`signoff/pending`, R22, R25). R25 found that about a sixth of the top's
cells are hold cells, most on the input ports, whose hold deficit comes
from the 5% derates on a clock tree about 880 ps deep, and tried a wider
west strip, a register of its own for the coalescer's line gate reset and
a repair after the global route stage's last legalisation; none was better
at global route on the worst path, so the flow stays as it was (R25). The record
of each run is in [runs/](runs/README.rst).

![vfu_slice final layout, run R18](runs/pictures/vfu_slice_final.png)
![geyser_vfu final layout under make, run R25, on the RTL before the mends](runs/pictures/geyser_vfu_final.png)

## Targets and results

R27 ran make for the top on commit `02b34ba` (run 1, from its floorplan)
and on commit `9cf6d2f` (run 2, from its tree stage), to global route, with
the slice's views held as they were while the slice's own stages were
rebuilt beside it with the same figures and views; the top's figures
after placement are R27's. R26 ran make on commit `01dd777`, which holds the mended RTL and the gate:
the slice's figures of every stage and its sign-off run equal R15's and
R18's, and the top's figures through global route on the mended RTL are
R26's; the function figures come from R26's bench on that commit. The
figures of earlier runs follow. The slice's placement and global-route
figures come from run R15, on the RTL of commit `d019c85` (M = 2) with the flow of commits `90059a7` to
`9ab73c7`, and its final and sign-off figures from run R18, whose final
stage (commit `26c87fa`) reads R17's post-route ECO of R15's route. The
top's figures come from run R18, on the same RTL and that final slice, with
the flow of commits `dd2ee8c` (through the tree) and `db26bf7` (global
route), its global-route figures from R19 on commit `7403f6d`, and those
with the grid's cut pitch and the new lead window from R20 on commit
`71c8754` (outside make), and the top's final and sign-off figures from
R21's trial Y (commit `c07feed`'s grid on R20's global route, outside
make), with its global route under make from R21 on commit `4a8c972`, and
its detailed route, ECO, final stage and sign-off run under make from R22
(route on `bdec31a`, ECO on `7a53eac`, final stage on `041caa7`), and
its ECO with each slice's clock trimmed, and final stage, from R23 on
commit `8b34121`; R24 rebuilt the slice and the top through global route
on commit `256186d` with the same figures; R25 ran the top's ECO, final
stage and sign-off run, the slice's sign-off run and the project's checks
under `make signoff` on commit `0baccdc` (the same flow for every stage); the IR
figures of R22 come from the project's script of commit `06dab8d`; the
function figures
come from R13, on commit `d019c85`, and the bench's new staging-buffer test
(`9cc85be`). The channel width comes from R4 on `9bfdeac`, whose top
floorplan is unchanged. The runs are described in [runs/](runs/README.rst).

| target | specification | result | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 GHz | slice: WNS +60.1 ps placed, -30.2 ps after the tree, -63.9 ps at global route (R15), -78.5 ps extracted after the ECO (`signoff run`, 11 of 12,857 endpoints, TNS -382 ps; hold +1.0 ps) (R18); top: -65.4 ps placed (ideal clocks; target -50 ps), -99.7 ps after the tree and its repair (hold +6.9 ps at FF), -77.7 ps at global route after repair (TNS -0.57 ns; hold -5.0 ps, -2.1 ps at FF; R18: -129.2 ps) (R19); -38.0 ps at global route after repair with the slices' lead window lowered (TNS -0.74 ns; hold -13.1 ps, -38.7 ps at FF) (R20); -152.4 ps extracted without the ECO (`signoff run`, 391 of 23,757 endpoints; hold -83.1 ps at SS, -76.6 ps at FF) (R21, trial Y); under make with the plan of `4a8c972`, -50.1 ps at global route after repair (hold -4.5 ps, -9.2 ps at FF) (R21); under make, -112.3 ps extracted after detailed route (hold -78.4 ps, -65.5 ps at FF), -110.1 ps after the ECO (`signoff run`, 190 of 23,757 endpoints; hold +13.0 ps at SS, -1.3 ps at FF on one endpoint) (R22); the ECO with each slice's clock trimmed: -94.9 ps in its edit session, -411.7 ps extracted after its reroute (hold +13.4 ps at SS, -6.5 ps at FF in the final stage; no sign-off run) (R23); its `signoff run`: -411.7 ps on 431 of 23,757 endpoints (TNS -39.0 ns), -160.1 ps at TT, -20.8 ps at FF; hold +0.1 ps at FF (R25); on the mended RTL, -42.4 ps placed, -267.9 ps after the tree and its repair, -172.1 ps at global route after repair (TNS -10.6 ns; hold -7.6 ps at FF), where the flow stops (R26); with the deep gated branches gated at their leaves, the reset synchroniser's output clocked 219.5 ps early and hold repair kept off setup-critical nets, -143.5 ps after the tree and its repair (TNS -7.2 ns), and at global route after repair -178.5 ps with the hold endpoints also mended after the tree (run 1), and -61.5 ps with them mended at global route alone (TNS -1.47 ns; hold -9.3 ps, -41.7 ps at FF; run 2), which passes the gate (R27); its detailed route: -61.5 ps at the route stage on the global router's parasitics, -233.1 ps extracted (hold -117.3 ps, -86.4 ps at FF), 263 router violations (R28); with the fitted layer RC, -79.3 ps placed, -165.4 ps after the tree, -82.5 ps at global route after repair (hold -43.8 ps, -32.7 ps at FF), stopped at the gate (R29) | R15, R18, R19, R20, R21, R22, R23, R25, R26, R27, R28, R29 |
| return latency, last beat to first writeback | 11 cycles at most | 11 cycles (`FIGURE return_latency`; R13: 9, before the credit logic's mend) | bench `test=workload`, R26 |
| coalesced vec4 FP32 fetch at one beat a cycle | 8 cycles at M = 4, 16 at M = 2 | 16 cycles at M = 2 with the L1 using each credit one, two or three edges after it is granted (`FIGURE vec4_cycles`, the worst of the three); 8 at M = 4 | bench `test=workload`, R26 |
| merge width M | 2 to 4, nearest 25,000 slice instances | 2 | R12, R13 |
| slice instances (estimate 25,000) | 50,000 planned size | 30,994 after synthesis, 36,856 placed, 42,556 at global route | R12, R15 |
| top's own instances (estimate 14,000) | 28,000 planned size (42,000 at synthesis) | 41,884 after synthesis, 64,298 placed, 81,400 at global route; on the mended RTL 41,982 after synthesis, 64,962 placed | R12, R18, R19, R26 |
| slice utilization | 48% at RTL freeze | 49.2% placed | R15 |
| channels between slices | 12 um at most | 11.88 um | R4 |
| SLVT share | 28% of instances at most | slice 0.6% placed (R15), 2,020 of 87,621 final (2.3%, fill included, R18); top 3.8% placed (R18), 4.5% at global route (R19) | R15, R18, R19 |
| static IR drop | 3% per rail | slice: no miss in `signoff run`; sum of both levels 2.92% on VDD, 2.83% on VSS with the top's wires estimated at the tree stage and default activity (`make ir-sum`) (R15); top's `signoff run` with the slices' power: 3.94% on VDD, 3.44% on VSS against its 2%, worst at the slices (R21, trial Y), the slices' power taken at one column (R22); sign-off's own script with the slices' current at the top's via landings 1.79% and 1.66%; `make ir-sum` with the sign-off runs' power: top 1.74%, slice in place 0.55%, sum 2.29% on VDD, 2.11% on VSS on the route without the ECO, and top 1.76%, sum 2.31% on VDD on the final layout made under make (R22); top 1.74%, sum 2.29% on VDD and 2.11% on VSS with R23's ECO, and 3.94% again in `signoff run` (R25) | R15, R21, R22, R25 |
| pre-route RC against extraction | 90% of nets within 10% | slice 47.6% with the fitted RC, 33.5% with the platform's (R15; 47.6% and 33.3% in R23 and R25); top 41.7% and 23.4% (R25) | R15, R25 |
| global route to extracted WNS | within 30 ps, no endpoint that met failing | slice 29.5 ps apart before its ECO, 12 endpoints that met 15 ps fail (R15); 14.5 ps apart on its final layout with the ECO, one endpoint (R23); top 61.8 ps apart, 183 endpoints (R22); top 361.6 ps apart, 412 endpoints, after R23's ECO (R25) | R15, R22, R23, R25 |

## Status

RTL freeze: the RTL of commit `d019c85` (`rtl/`) is frozen. Later RTL
changes need a reason from a report, a review or a failing test. The ring
node, the credit logic and the ring crossing changed since, each on a
failing bench test (R26, commit `01dd777`).

Closed:
- Specification, interface, review table and protocol models, in `doc/`.
- Full-size RTL of both levels, one module per file, in `rtl/`.
- Self-checking testbench with a reference model, twelve runs, the 11-cycle
  bound asserted on every in-order fetch, in `tb/`; a four-state Icarus run
  in `tests/xcheck/`.
- Constraints by mode for both levels in `constraints/`, and the sign-off
  configuration in `signoff/` and `designs/`.
- Flow of both levels in `flow/`: scan chains stitched at placement, a
  floorplan check in `tests/floorplan/`, the clock tree (with SRAMs clocked
  early in the slice, and a trunk of its own for the slices at the top),
  global and detailed route, final and GDS stages.
- The slice places within the target at 1.0 GHz (+60.1 ps, R15).
- The top's global route converges without overflow, with M7 open above
  the slices to the router, the top placed at a density of 0.40 (R16) and
  its clock nets on M6 and M7 (R18).
- The slice routes to the end with no violation, its post-route ECO
  reroutes clean and the final stage reads it, and its GDS passes DRC and
  LVS in `signoff run` (R18); the slice's sign-off figures are recorded in
  `runs/signoff.csv`.
- The clock report measures each clock apart, and the tree stage trims a
  clock's spread to the plan's window: the top's core clock at 82.7 ps at
  the tree stage (R18).
- The tree stage gates a deep gated branch at its leaves and clocks named
  flops early where a level's plan asks, and hold repair after the tree and
  at global route can keep off setup-critical nets and mend the endpoints
  left one by one; at the top these took the reset synchroniser, the clock
  gate enables and the L1 return's hold cells off the worst paths (R27).
- The merge width of 2, which brings the slice nearest its estimate (R12,
  R13).
- Coverage and mutants of both levels in CI (at M = 2, lines 99.8% and
  branches 99.5% at the top, 100% of both in the slice, R13), and a bench
  test for the credit logic's staging-buffer wait.
- The project's own checks, each seen to fail on its bad input: scan-shift
  simulation (`tests/scan`), flat timing (`tests/flat`), the IR sum
  (`tests/ir`), the RC fit and its check and the global-route comparison
  (`tests/rc`). `make signoff` runs them all after both levels and the
  sign-off command. It ran every step in R25, on the build folder that R24
  had filled from empty with the same flow, so that it rebuilt only the
  top's ECO and final stage; it has not run from an empty folder in one
  go, which takes about ten hours at eight threads.

Open (each stands in `signoff/pending`):
- The detailed-route gate: the flow starts detailed routing at both levels
  from -70 ps of setup or hold slack after repair at global route, not
  from -20 ps. The slice's global route reaches -63.9 ps (R15, R24, R26,
  R27). The top's, on the mended RTL, reached -172.1 ps
  in R26; with the gating of its four deepest gated branches moved to their
  leaves, the core reset synchroniser's output clocked 219.5 ps early, and
  hold repair kept off the nets of setup-critical paths, it reaches -61.5
  ps of setup and -41.7 ps of hold at FF (R27, run 2), within the gate, and
  its detailed route ended at 263 router violations (R28). The worst paths left are the coalescer's
  heads to `base_carry` and `base_line`, and its compare of the base line
  with every lane's line along the west strip (`base_line` to
  `match_held`), 163 endpoints in all. In run 1, with hold endpoints also mended after the tree,
  the same paths ended at -178.5 ps; why those cells cost that much at
  global route was not traced.
- Slice timing after extraction and the ECO: -78.5 ps on the cone from
  the writeback command register to lane 3's converter, launched from an
  ungated flop that the tree clocks about 90 ps after the converter's gated
  flops; 858 pins over the 200 ps slew limit, worst on the beat's write
  fan-out across the queue channel; flops spread over 185.6 ps, 10 of
  1,040 port registers more than 50 ps from the mean (R18). The tree
  stage's trim brought the slice's spread to 74.4 ps at its tree stage, but
  its global route to -73.5 ps after setup repair (R15: -63.9 ps), so the
  slice's plan does not ask for it (R18).
- The top under make (R22): its detailed route left 110 router violations
  after twenty iterations, 45 of them at the slices' west edge pins (M2 to
  M4) and 38 under the east strip's middle strap pair (M3 with VDD and VSS).
  The ECO repaired hold but not setup (-110.1 ps, into slice 0 from the L1
  return's slot registers, and the coalescer's compare), its router stopped
  twice on scan enable pins without access (DRT-1231) before a third attempt
  ran, and it left 956 router violations; the final layout has 97 shorts in
  LVS. Routing grew the slices' clock lead from 436 to 458 ps at the tree
  stage to 468 to 532 ps; the top's flops spread over 143.5 ps with 988 ps
  of insertion, clock pin slew reaches 129.5 ps against 60, and 1,612 pins
  miss the 200 ps slew limit at SS. Flat timing reads -146.2 ps setup and
  -10.6 ps hold at FF.
- The top's ECO with each slice's clock trimmed (R23): its edits met hold
  and sent 3,035 nets to the router (R22: 6,516), which left 187
  violations, but the rerouted nets came back three to six times longer,
  and setup fell from -94.9 ps in the edit session to -411.7 ps extracted.
  The ECO now lists the longest detours of its global route; it does not
  yet keep them short or judge its edits on routed wires. Its `signoff
  run` (R25) ends OPEN on slack, clocks, slew, routing (226 markers, 70
  shorts), DRC (5 rules, 8 markers, at slice 1's west edge), 16 LVS
  shorts, IR (`tool:`) and the level check; flat timing reads -414.4 ps
  setup and -11.8 ps hold at FF, out of the slices.
- The top's hold cells (R25): 10,445 after its tree, 7,042 of the final
  12,139 in the west strip. Most of the deficit lies on the input ports,
  whose hold counts from the mean clock arrival with the 5% derates on a
  tree about 880 ps deep; four clock gates of 1,064 to 1,348 flops each
  along the west strip set that depth.
- The top's IR drop in `signoff run` is a `tool:` row (above); the project's
  sum stands in, and its worst is the east strip's west end, whose rails
  reach a strap stack only to the east.
- The same option took the slice's global route from -63.9 to -14.5 ps in
  a trial outside the flow, but the trial's ECO then lost 125 ps on hold
  cells that it judged on estimated wires (R19), so the slice's plan does
  not ask for it yet.
- The fitted RC reaches 47.6% of nets against 90%. The top's plan uses it
  since R29, where its global route stopped at the gate; the slice's does not.
- New repair buffers have no supply connection until the final stage, which
  the placement check does not see.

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
| `make slice-eco`, `make top-eco` | the post-route ECO on the routed level (`5_eco.odb`, which the final stage reads) |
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

`THREADS` (default 4) pins the thread count of every run. Build output goes
to `build/`.

Only SIGNOFF PASS from `signoff run` signs a level off. Until then, each
miss stands in `signoff/pending` with its figure and cause. One row there
starts with `tool:`, where the command cannot serve the design: the top's
static IR drop, which it computes with each hardened slice's power put at
the middle of the slice's pin shapes; `make ir-sum`, which takes each
slice's current where the top's vias land, stands in for it (R22).
