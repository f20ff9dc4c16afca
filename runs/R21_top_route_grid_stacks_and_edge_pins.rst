R21: the top's route, the grid's via stacks and the slices' edge pins
=====================================================================

R21 took up the top's detailed route, which had stopped at its iteration
cap with 771 violations on R20's plan (commit 71c8754). It read where those
violations lie, tried three fixes on R20's global route outside make and
kept two. Every run here started from the same database: R20's top at
global route (``5_global_route.odb`` of its own build folder, made from a
worktree of 71c8754 on R18's slice views), with seven threads a run, two
runs side by side. The slice is R18's throughout.

Where R20's route left its violations
-------------------------------------

R20's router report (771 markers) was sorted by where each marker's centre
lies, as R19's was in R20:

.. list-table::
   :header-rows: 1

   * - place
     - markers
     - of them with VDD or VSS
   * - from 1.5 um outside to 8 um inside a slice's west edge
     - 217
     - 1
   * - the same at a slice's east edge
     - 173
     - 0
   * - the channels' west ends (x from 20 to 28 um)
     - 232
     - 101
   * - the east strip
     - 104
     - 68
   * - elsewhere
     - 45
     - 37

Two causes stood out.

- The grid's M2 to M7 stacks. 202 of the channels' 232 markers lie at x =
  26.5 to 28 um, 98 of them M3 shorts or spacing with VDD or VSS (``srcs:
  net:_02505_ net:VSS``), and 68 of the east strip's, M3 shorts with VDD or
  VSS, at x = 318 to 320 um: under M7 strap pairs (0.544 um wide, 10.8 um
  apart). An odb query of the grid
  stage's vias showed why: each stack from an M2 rail to an M7 strap is
  seven cuts wide (``VIA23_1_7_78_78`` to ``via6_7_544_36_1_7_78_78``),
  with pads of 0.50 um on M3 to M6, one at each of the strap's rails, 0.54
  um apart. M3 runs north to south, so a pad every 0.54 um closes about
  fourteen M3 tracks under every strap, and the cells under a strap have no
  M3 to reach their pins. The first strap pair east of the west strip and
  the one in the east strip carry the most wire, so the shorts gather there.
- The slices' edge pins. The 390 markers at the slices' east and west edges
  are the top's own vias and pads on the slices' M4 pins, short with the
  slices' M5 obstruction (``srcs: inst:u_slice_0 net:net47243``, M5) and
  with the M6 cover (``srcs: obstruction: net:net35841``, M6), as in R19.

Trial X: cut obstructions over the slices
-----------------------------------------

The slice's LEF obstructs M1 to M6 over the whole slice but no cut layer,
and the router's pin access counted 4,488 valid via access points on the
slices' pins (``#macroValidViaAp = 4488``), whose landings fall inside the
obstructions. A copy of the route view with V2 to V5 obstructed over the
slice too, swapped in before the route, took that to none:

.. code-block:: text

   #macroGenAp            = 31744
   #macroValidPlanarAp    = 31744
   #macroValidViaAp       = 0

but the route's counts were no better than R20's (first twelve iterations):

.. code-block:: text

   R20:     45754 16549 16389 5636 4318 3569 3078 2682 2513 2304 1708 1537
   trial X: 46746 16824 16707 5886 4319 3519 3005 2778 2672 2480 1956 1720

It was stopped after its thirteenth iteration (1,540 against R20's 1,346),
and the cut obstructions were not kept.

Trial Y: the stacks two cuts wide
---------------------------------

The grid was rebuilt on the same database with ``-max_columns 2`` on the M2
to M7 connect (the trial kept X's cut obstructions). The stacks became
``VIA23_1_2_78_78`` to ``via6_7_544_36_1_2_78_78``, with pads of 0.11 to
0.12 um, which close three M3 tracks instead of fourteen. The grid check
passed on VDD and VSS. The route (7,886 s):

.. code-block:: text

   36100 8279 7075 2069 1679 1577 1400 1299 1244 1148 923 843 811 781 663 641 620 1148 643 559 531
   check: 531 routing violations

At the first iteration the M3 shorts fell from 6,607 to 1,191. Of the 531
markers left, none lies in the channels' west ends (R20: 232) and one in
the east strip (R20: 104); 521 lie at the slices' east and west edges, 159
of them cut shorts on V4 and V5 inside the slices: with the cuts obstructed
the router still put its vias on the pins. The plan takes the narrow stacks
(commit c07feed).

Trial Y through the final stage and sign-off
--------------------------------------------

The flow's final stage (commit c07feed's script, with the trial's master
removed as the route view's is), its GDS and the clock report one corner a
session ran on trial Y's routed database without an ECO, outside make with
seven threads:

.. code-block:: text

   macros: 8 macros hold their own LEF's master again, 8 M6 covers removed
   timing: final slow setup WNS -152.4 ps TNS -8101.8 ps hold WNS -83.1 ps TNS -20823.9 ps
   timing: final fast setup WNS 145.8 ps TNS 0.0 ps hold WNS -76.6 ps TNS -40868.9 ps
   clock: 6_final slow, clk: 8668 flops from 846.5 to 974.4 ps, mean 908.3 ps, skew 127.8 ps
   clock: lead 552.1 ps is outside 470 to 540 ps
   clock: lead 559.1 ps is outside 470 to 540 ps

The slices led by 495.1 to 559.1 ps at the slow corner (mean 527.0 ps,
against the slices' own insertion of 498.7 ps), from 461.6 to 483.8 ps at
the tree stage; the tree stage's window is now 25 ps lower (390 to 460 ps,
commit 4a8c972). The worst setup path is the coalescer's compare
(``base_upper[6]`` to ``match_held[12]``), -38.0 ps at global route and
-152.4 ps extracted: its launch clock arrives 52 ps later and its data path
takes 98 ps more, mostly on two fanout buffers (``BUFx2``, ``BUFx3``) that
drive twenty loads each, whose output slew went from 185 to 231 ps.

``signoff run`` ran on that layout in a worktree of c07feed whose build
folder held the slice's own sign-off run (R18), with seven threads, in 4,055
s:

.. code-block:: text

   SIGNOFF FAIL geyser_vfu (not signed off): 21 passed; failed: ir, drc, record; open: routing, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

- DRC failed only on its pending row: the deck found no marker in the 456
  windows that it ran (of 2,278), where R19's run found V6.S.1-2-3 on 66,556
  grid vias. The row was removed.
- ``record`` failed only on its pending row, since the run wrote the top's
  figures to ``runs/signoff.csv``; they are there now, and the row was
  removed.
- IR drop failed, a new finding: 3.94% on VDD and 3.44% on VSS against 2%,
  worst at the slices. It is the first run that counts the slices' power
  (360.1 mW in all; R19's run, whose build folder held no sign-off run of
  the slice, counted 21.3 mW and read 1.70%). The same check on R20's
  layout, whose stacks are seven cuts wide, read the same 3.94% and 3.44%
  (``signoff run --only ir``), so the narrow stacks do not cause it.
- LVS traced 51 shorts (R19: 88); routing fails 14 of its 18 items, 378
  markers in 13 rule items, most of them shorts on M4 to M6 at the slices'
  edges, and 58 shorts.
- Slack: setup -152.4 ps (391 endpoints), hold -83.1 / -74.1 / -76.6 ps at
  SS / TT / FF from the slices' ``addr_line`` outputs. Clocks: port skew
  56.7 ps at SS, clock pin slew 114.0 ps at TT. Electrical: slew over 200 ps
  on 1,497 pins at SS.
- Levels: the slice's own run (R18) does not pass, so the level check fails
  on it.

The rows of ``signoff/pending`` now give these figures.

The slices' edge pins, at global route
--------------------------------------

The guides of one of those nets (``net47297``, from a buffer in the east
strip to slice 7's ``beat_valid`` pin on the east edge) show where the vias
come from. The global router's cells are 0.57 um wide, and the cell that
holds the pin (x = 311.22 to 311.79 um) lies 0.36 um inside the slice and
0.21 um outside it. Global route took the net up to M7 in that cell and
along M7 above the slice's edge:

.. code-block:: text

   guide M4 311.22 46.74 311.79 47.31
   guide M5 311.22 46.74 311.79 47.31
   guide M6 311.22 46.74 311.79 47.31
   guide M7 311.22 46.74 311.79 123.69

The router keeps to the guides, and the 0.21 um outside the slice holds no
via stack at the spacing that the slice's obstructions ask, so the stack
lands on the pin. At slice 3's edges alone, 161 guides on M5 and M6 straddle
the edge.

Trial Z: routing blocks beside the edges
----------------------------------------

On trial Y's grid, with the slices back on their plain route view (no cut
obstructions), M5 and M6 were blocked for 1 um outside each slice's east
and west edge, and M7 for 1 um either side of it, and global route was run
again on the same netlist with the stage's settings (no repair). No M5 or
M6 guide straddles slice 3's edges now, and ``net47297`` leaves its pin
along M4 and goes up outside:

.. code-block:: text

   guide M4 311.22 46.74 312.93 47.31
   guide M5 312.36 46.74 312.93 120.84

Global route had no overflow and read -18.5 ps setup and +1.7 ps hold on the
same netlist (R20: -38.0 ps after repair).

Its detailed route (the flow's ``route.tcl``), which ran beside the make
run below, ended at its cap after 3 hours 2 minutes:

.. code-block:: text

   R20:     45754 16549 16389 5636 4318 3569 3078 2682 2513 2304 1708 1537 1346 1230 1151 1007  884 1665 1059  861  771
   trial Y: 36100  8279  7075 2069 1679 1577 1400 1299 1244 1148  923  843  811  781  663  641  620 1148  643  559  531
   trial Z: 38631 12388 12015 3866 2685 2137 1926 1722 1551 1375 1024  745  665  574  505  404  343 1235  376  302  246
   check: 246 routing violations
   timing: route default setup WNS -18.5 ps TNS -156.8 ps hold WNS 1.7 ps TNS 0.0 ps

Counted from 0, trial Z is below trial Y at iterations 11 to 16 and 18 to
20, and above it at iterations 0 to 10, on a global route made afresh, and
at iteration 17, where each of these routes jumps (1,235 against 1,148).
Its 246 markers, sorted as above: 78 at the slices' west edges and 62 at
their east edges (trial Y: 302 and 219), now M2 to M4 only, mostly M3
shorts and M4 end-of-line keep-outs, with no M5 or M6 short left there;
68 in the east strip (43 of them with VDD or VSS, M3), 15 in the channels'
west ends and 23 elsewhere. The plan takes the edge blocks (commit 4a8c972).
Trial Z's final stage, GDS and sign-off run were not made.

The top under make with the new plan, to global route
-----------------------------------------------------

With the narrow stacks, the edge blocks and the tree stage's lead window at
390 to 460 ps (commits c07feed and 4a8c972), ``make top-route`` ran the
top from its floorplan with eight threads in the working tree, on R18's
slice views (the slice's signatures were brought up to date by hand for the
shared scripts' edits, which do not act at its level). The grid stage
printed ``macros: 48 edge blocks on M5 M6 M7``. Placement came out as
R20's (-65.4 ps), and so did the top's own tree and trim (flops from 841.5
to 924.3 ps, mean 878.3 ps); the slices now lead by 436.1 to 458.3 ps at
the tree stage (R20: 461.6 to 483.8 ps). The stages that follow read:

.. code-block:: text

   cells: cts_hold 77837 instances, 8849 flops, 283 clock gates, 27310 buffers, 5812 inverters, 8 macros, 3433 SLVT
   timing: cts slow setup WNS -99.7 ps TNS -4922.2 ps hold WNS 9.5 ps TNS 0.0 ps
   timing: cts fast setup WNS 144.0 ps TNS 0.0 ps hold WNS 7.7 ps TNS 0.0 ps
   timing: global_route_first slow setup WNS -68.1 ps TNS -2872.0 ps hold WNS -20.3 ps TNS -165.3 ps
   timing: global_route slow setup WNS -50.1 ps TNS -705.4 ps hold WNS -4.5 ps TNS -4.5 ps
   timing: global_route fast setup WNS 152.8 ps TNS 0.0 ps hold WNS -9.2 ps TNS -9.2 ps
   cells: global_route 78726 instances, 8849 flops, 283 clock gates, 28199 buffers, 5812 inverters, 8 macros, 3560 SLVT

Global route had no overflow. Against R20's global route (outside make,
lead window 415 to 485 ps): setup -50.1 against -38.0 ps, hold -4.5 /
-9.2 ps against -13.1 / -38.7 ps, and 676 fewer hold cells at the tree
stage. Its detailed route under make (``build/geyser_vfu/5_route.odb``) was
started at the end of the run, and its outcome is not part of this record.

Not done in this run
--------------------

- Trial X was stopped after its thirteenth iteration, so its markers were
  not sorted; trial Z's final stage, GDS and sign-off run were not made.
- The markers that trial Z left at the slices' edges (M3 and M4) and in the
  east strip were not read further.
- No ECO ran on any of these routes, and none of the detailed routes here
  was made under make; ``make signoff`` has not been run end to end.
- The IR drop that the sign-off run found with the slices' power was not
  analysed beyond its figures: over each slice the grid has 351 arrays of
  28 V6 cuts to the slice's thirteen M6 straps per supply, 81 M7 to M8
  arrays and 39 M8 to M9 arrays (an odb query of trial Y's final layout).
- The slice is unchanged (R18).

The next work, from what this run showed:

- The top's detailed route under make with the plan of commit 4a8c972
  (narrow stacks, edge blocks, the lower lead window), then its ECO, final
  stage and sign-off run.
- The grid's IR drop to the slices, against the top's 2%.
- The coalescer's compare, which loses 98 ps from global route to
  extraction on its fanout buffers' loads.
