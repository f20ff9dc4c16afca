R25: the top's ECO and sign-off under make, where its hold cells come from, and a wider west strip
=====================================================================================================

R25 ran the top's ECO stage again under make on R24's route (commit
0baccdc, eight threads), and then ``make signoff`` with eight threads on
the build folder that R24 had filled from empty: the slice's final stage
and views were up to date, so it ran the top's final stage, both levels'
sign-off runs and every script of the project on those layouts. It then
read where the top's hold cells come from, and tried changes to the top's
tree, floorplan and reset on copies outside make: gates split by row band
(trial G), a west strip 10.8 um wider (trial W), the coalescer's line gate
held open through reset from a register of its own (trial R), both W and R
together, and W and R with a timing repair after the global route stage's
last legalisation (trial S), and the ECO's reroute with no layer
adjustment (trial E). The trials ran from worktrees of 0baccdc
with each change, in build folders of their own, with four to six threads.

The top's ECO, final stage and sign-off run
--------------------------------------------

The ECO (6,084 s) repeated R23's to the marker: the same edits, the same
two stops on pins without access (DRT-1231), and the same reroute:

.. code-block:: text

   check: 187 routing violations
   timing: 5_eco.slow default setup WNS -411.7 ps TNS -39028.6 ps hold WNS 13.4 ps TNS 0.0 ps
   timing: 5_eco.fast default setup WNS -20.8 ps TNS -127.3 ps hold WNS 0.1 ps TNS 0.0 ps
   check: 5_eco.slow 1832 slew, 51 capacitance, 0 fanout violations

``make signoff`` then built the top's final stage with R23's figures
(setup -411.7 ps at SS, hold -6.5 ps at FF; flops from 844.5 to 1,017.9
ps, slices leading by 397.3 to 474.6 ps) and ran on:

.. code-block:: text

   SIGNOFF OPEN vfu_slice (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN geyser_vfu (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The slice's run repeated R18's figures. The top's is the first sign-off
run of a layout whose ECO trimmed each slice's clock (R22's ran on the
earlier ECO):

.. list-table::
   :header-rows: 1

   * - item
     - R22 (earlier ECO)
     - R25 (R23's ECO)
   * - setup at SS
     - -110.1 ps, 190 endpoints
     - -411.7 ps, 431 endpoints (39.0 ns)
   * - setup at TT / FF
     - not recorded
     - -160.1 ps / -20.8 ps
   * - hold, worst corner
     - -1.3 ps at FF
     - +0.1 ps at FF
   * - router markers in sign-off's count, shorts
     - 964, 330
     - 226, 70
   * - DRC rules broken (456 of 2,278 windows)
     - 10
     - 5 (8 markers)
   * - LVS shorts
     - 97
     - 16
   * - slew over 200 ps at SS, capacitance misses
     - 1,612, not recorded
     - 1,832, 51
   * - port skew at SS, clock pin slew at TT
     - 73.8 ps, 122.1 ps
     - 71.0 ps, 123.8 ps
   * - static IR drop (VDD)
     - 3.94%
     - 3.94%

The DRC markers lie at the west edge of slice 1 (x = 18.5 to 19.3 um,
y = 499.4 um: M4 and M5 spacing, V4 spacing), two M6 bends at x = 29.8 um
and one M7 bend at x = 253.2 um. One LVS short joins VDD, VSS and two
signal nets. The IR drop is the same 3.944% at x = 165.816 um as in R22
and R23, so the top's ``tool:`` row stands (the command still loads each
slice's power at the middle of its pin shapes).

The project's scripts in the same ``make signoff``:

- ``final-check``: 38 of 39 checks pass; the slice's utilization is 56.2%
  on its final layout against 48% (as in R22).
- ``scan-sim-slice`` and ``scan-sim-top`` pass on every chain, and
  ``scan-sim-broken`` finds its cut chain.
- ``flat-timing``: five of six sessions fail. At SS, setup is -414.4 ps out
  of the slices (slice 3's ``addr_line[13]`` to the coalescer's
  ``line[517]``, a net that the ECO's reroute lengthened), -178.1 ps into
  them and -73.3 ps inside a slice; hold is met at SS (+8.8 ps) and misses
  by 11.8 ps at FF and 0.5 ps at TT, out of the slices (slice 7's
  ``addr_line[8]`` to the coalescer's ``line[1184]``); the top's own
  sign-off run, which times each slice by its Liberty view, reads +0.1 ps.
- ``ir-sum`` passes: top 1.743% on VDD and 1.600% on VSS, slice in place
  0.549% and 0.510%, sum 2.291% and 2.110% against 3%, and its bad case
  fails.
- ``rc-check-top``: 41.7% of the top's 17,821 routed nets over 20 um
  within 10% of extracted capacitance with the fitted RC (23.4% with the
  platform's), against 90%; ``rc-check-slice`` 47.6% (33.3%), as in R23.
- ``grt-check-top``: -50.1 ps at global route against -411.7 ps
  extracted, 361.6 ps apart, and 412 endpoints that met 15 ps at global
  route fail extracted; ``grt-check-slice`` as in R23 (one endpoint). Each
  check's bad case is rejected.
- The clock reports fail at every corner on both levels, as before (the
  top's flops spread over 173.5 ps with 1,017.9 ps of insertion at SS).

``make signoff`` ran every step and failed, as it must while these checks
miss:

.. code-block:: text

   signoff: failed: slice-final top-final slice-clock-final top-clock-final final-check flat-timing rc-check-slice rc-check-top grt-check-slice grt-check-top

``slice-final`` and ``top-final`` fail on their clock reports alone; both
levels' databases, netlists, SPEF and GDS were written. The two sign-off
runs, the scan simulations and their bad case, the flat-timing bad case and
the IR sum passed as steps (a sign-off run that ends OPEN returns success;
its verdict is in its report).

Where the top's hold cells come from
------------------------------------

The top's clock tree stage leaves hold at -145.3 ps at SS and -106.7 ps at
FF (TNS -225.6 and -175.6 ns), and the repair after it adds 10,445 hold
cells (27,310 buffers against 16,865 before it), about a sixth of the top's
cells. On R24's ``4_cts.odb``, 5,893 of them stand at x < 19 um, in the
west strip, and on the ECO's edited database 7,042 of the top's 12,139
hold cells stand at x < 20 um, where the ECO's detours and 126 of its 187
markers lie. A scratch session on the tree
stage's database (both corners, placement estimates) sorted the endpoints
under the 10 ps hold margin by where their paths start:

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints (SS)
     - slack sum (SS, ns)
     - endpoints (FF)
     - slack sum (FF, ns)
   * - input port to flop
     - 1,697
     - -178.1
     - 1,749
     - -111.8
   * - flop to flop
     - 2,273
     - -39.0
     - 4,079
     - -41.4
   * - slice to flop
     - 564
     - -4.9
     - 1,368
     - -11.5

So most of the hold deficit lies on the input ports, 105 ps on average at
SS. Their -min delay of 0 ps counts from the mean clock arrival, through a
register's clock pin that the port budget names, and that pin's early
arrival takes the SDC's 5% derate, while the capturing flop's late arrival
takes the other 5%. At the top's insertion of about 880 ps that alone is
about 84 ps on every port path. The worst, ``op_instr[54]`` to
``u_front_end.disp_offset[3]``, arrives at 787.8 ps against a capture
clock of 919.8 ps. The tree is that deep because the operand, writeback
and two coalescer line gates each clock 1,064 to 1,348 flops along the
whole west strip, and their trees run 370 to 460 ps below the gate; the
tree builder then delays every other branch to match them, with chains of
delay buffers (nine in a row on one branch of R24's tree).

Trial G: clock gates split by row band
--------------------------------------

The tree stage split every gate of 500 flops or more into one gate for
each slice pitch band (5 gates split, 29 gates added), each placed among
its band's flops, before building the tree. The flops then arrived at
1,017.1 to 1,100.0 ps after the trim (R24: 841.5 to 924.3 ps), mean
1,055.2 ps against 878.3 ps. The bands' own trees were shallower (170 to
230 ps below the coalescer's band gates), but the clock reached the new
gates late: 793 to 978 ps on the latest branches, against 458 to 551 ps
at the four large gates of R24. Its register tree took 18 delay buffers in
a row at its root. Not taken.

Trials W, R and S: a wider west strip, the line gate's reset, and a repair after legalisation
---------------------------------------------------------------------------------------------

- W: the west strip from 19.98 to 30.78 um (one M7 strap pitch more),
  with the east strip at 19.98 um and the outline kept twice as tall as
  wide (342.36 x 684.72 um, north and south margins 24.30 um). The
  slices, channels and pin rows keep their positions relative to each
  other.
- R: the coalescer's line gate takes its reset term from a register of
  its own (``line_reset <= core_reset``) instead of the synchroniser's
  output. The gate's clock runs about 350 ps ahead of the flops it
  clocks, and the synchronised reset, which fans out to every block of
  the top, missed its enable by 99.7 ps after the clock tree stage's
  repair and by 94.9 ps in the ECO's edit session (R24). The gate then stays open for one
  cycle after reset, while no fetch is loaded. Synthesis kept one such
  register (address set 0's) and merged into it the other set's and the
  reset block's slice reset stage, which have the same input, so that the
  netlist keeps 8,849 flops.

.. list-table::
   :header-rows: 1

   * - stage (SS)
     - R24 (make)
     - W
     - R
     - W and R
   * - placement, WNS / TNS
     - -65.4 ps / -0.44 ns
     - -42.1 ps / -0.11 ns
     - -43.1 ps / -0.32 ns
     - +35.3 ps / 0
   * - tree, mean flop arrival
     - 878.3 ps
     - 878.2 ps
     - 902.3 ps
     - 855.1 ps
   * - hold cells at the clock tree stage
     - 10,445
     - 8,901
     - 9,582
     - 8,028
   * - clock tree stage, setup WNS / TNS
     - -99.7 ps / -4.9 ns
     - -316.0 ps / -24.1 ns
     - -141.1 ps / -13.1 ns
     - -123.4 ps / -2.1 ns
   * - global route, first timing
     - -68.1 ps / -2.9 ns
     - -200.8 ps / -22.0 ns
     - -93.9 ps / -5.8 ns
     - -35.0 ps / -0.54 ns
   * - global route, after repair
     - -50.1 ps / -0.71 ns
     - -200.9 ps / -15.1 ns
     - -92.1 ps / -5.1 ns
     - -198.4 ps / -0.70 ns

In W alone the reset synchroniser's paths fail (-316.0 ps after the clock
tree stage's repair, from ``u_reset.u_core_sync.q`` to the line gates,
``l1req_valid`` and the writeback gate), and R alone leaves the coalescer's compares (-47.3 ps
after placement repair, ``base_line`` to ``match_held``, as in R24). Both
together meet setup at placement, need 2,417 fewer hold cells than R24,
and read -35.0 ps at the first timing of global route. The global route
stage's own repair then ended at -198.4 ps on one pair of endpoints
(``base_upper[11]`` to ``match_held[22]`` and ``[23]``). Four cells of
that compare stood at x = 51 to 58 um in the channel between slices 1 and
2 while their neighbours stood at x = 26 to 28 um, so that an AO21x1
drives 38.4 fF at 502 ps of slew. The stage's last legalisation may move
cells 60 um along the rows, and no repair follows it; where those cells
stood before it was not checked. At global route the resources grow by
18.4% (16.98 against 14.34 million) and the usage falls from 17.1% to
14.7%, with no overflow in either; W's congestion map shows more free
tracks on the strip's west side, but the band along the slices' west
edges stays as full as in R24.

Trial S repeated the global route stage on the tree stage's database of W
and R with one more step after that legalisation: ``repair_design``, a
setup repair with the stage's margin, and a legalisation with the default
displacement, each followed by the incremental global route. It read:

.. code-block:: text

   timing: global_route slow setup WNS -120.0 ps TNS -448.1 ps hold WNS -0.4 ps TNS -0.6 ps
   timing: global_route fast setup WNS 163.5 ps TNS 0.0 ps hold WNS -8.4 ps TNS -8.4 ps

TNS is lower than R24's (-0.45 against -0.71 ns), but the worst path is now
the coalescer's pick loop (``heads[19]`` of address set 1 to
``base_line[31]``, -120.0 ps), against -50.1 ps for R24. At global route,
where ideas are judged, none of W, R, W and R, or S is better than R24's
flow on the worst path, so none is taken: the plan, the RTL and the global
route stage stay as they are. What they showed is kept for the next
floorplan: the wider strip meets the compares after placement and saves
about 2,400 hold cells, the line gate's own reset register takes the
synchronised reset off the line gates' worst paths, and the global route stage's last legalisation
can undo its repair.

Trial E: the ECO's reroute with no layer adjustment
---------------------------------------------------

The ECO's incremental global route reserves the flow's 10% of M2 to M6, as
every global route of the flow does. Trial E ran the top's ECO on a copy of
R24's ``5_route.odb`` with no reservation in that route (six threads). The
edits were R23's again, and the detours fell by half but stayed:

.. code-block:: text

   route: 3035 rerouted nets measured, 96 with guides over twice their pins' half perimeter and 20 um, 0 without guides
   route: detour addr_line\[509\] guides 456.6 um, pins' half perimeter 50.0 um, pins' centre (28.3, 413.1)
   route: detour addr_line\[520\] guides 444.0 um, pins' half perimeter 62.7 um, pins' centre (33.7, 419.7)

(under make: 192 nets, the longest 610.5 um for the same pins). So the
global router finds the west strip full around those pins even with every
track counted, and the reservation is not the main cause of the detours.
The router stopped once on a pin without access (DRT-1231, the coalescer's
``base_carry[25]``) instead of twice, and its reroute ended after twelve
iterations (16833 2065 1410 650 472 405 294 269 251 249 212 205 194):

.. list-table::
   :header-rows: 1

   * - after the ECO's reroute, extracted
     - under make (R23, R25)
     - trial E
   * - setup at SS
     - -411.7 ps, TNS -39.0 ns
     - -581.4 ps, TNS -21.9 ns
   * - setup at FF
     - -20.8 ps
     - -123.9 ps
   * - hold at SS / FF
     - +13.4 / +0.1 ps
     - +13.0 / -0.5 ps
   * - router violations
     - 187
     - 194
   * - slew / capacitance misses at SS
     - 1,832 / 51
     - 1,672 / 29

TNS and the electrical misses fall, but the worst path is worse, the
coalescer's compare from ``base_line[31]`` to ``match_held[5]``
(-581.4 ps), so the ECO keeps the flow's reservation.

Not done in this run
--------------------

- ``make signoff`` was not run from an empty build folder in one go: it ran
  on R24's build folder, whose stages of both levels through the top's
  route were up to date under the same flow, and rebuilt what was not
  (the top's ECO and final stage) before its checks. A run from empty
  takes about ten hours at eight threads (R24's and R25's stage times),
  longer than one sitting.
- Trials G, W, R and S were not routed in detail, nor taken into make.
- Trial E's layout was not taken through the final stage or a sign-off
  run.

The next work, from what this run showed:

- The top's clock tree: the four large gates' trees set an insertion of
  about 880 ps, which costs every input port about 84 ps of hold through
  the derates and leaves the top over its own 800 ps limit; splitting the
  gates alone made the tree deeper (trial G).
- The top's floorplan: room along the slices' west edges, where the band
  of full tracks stays with a wider strip (trial W) and the ECO's reroute
  finds no short path even with every track counted (trial E).
- The global route stage: a repair after its last legalisation, with a
  displacement that keeps the coalescer's compares together (trial S).
- The reset synchroniser's paths to the early clock gates and outputs,
  which a register of the line gate's own moves but does not remove at
  every placement (trials R, W).
