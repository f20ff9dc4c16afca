R20: the top's ECO under make, its grid vias and the slices' lead
=================================================================

R20 took up the top where R19 left it: the ECO stage under make on R19's
routed top (``build/geyser_vfu/5_route.odb``, R18's slice views), with
eight threads in the working tree of commit b160838; a fix to the final
stage so that the layout holds the slices' own abstract (commit 6bc7acf);
and, in a build folder of its own outside make with six threads, the top
again from its grid stage to global route with two fixes to its plan (commit
71c8754). The slice is R18's throughout.

The top's ECO under make
------------------------

The ECO stage (``flow/scripts/eco.tcl``) timed the routed top on its own
extraction, one corner a session, and edited it in a session of its own
(``build/geyser_vfu/logs/5_eco.log``):

.. code-block:: text

   check: 5_route.slow 1896 slew, 1 capacitance, 0 fanout violations
   timing: eco_before slow setup WNS -170.6 ps TNS -21559.0 ps hold WNS -91.4 ps TNS -16012.2 ps
   timing: eco_before fast setup WNS 126.5 ps TNS 0.0 ps hold WNS -79.0 ps TNS -43284.3 ps
   timing: eco_setup slow setup WNS -135.2 ps TNS -1273.9 ps hold WNS -56.4 ps TNS -3114.6 ps
   cells: 55 endpoints under the setup margin, 16 clock buffers added before them
   cells: 77 hold endpoints under the margin, 16 cells inserted
   cells: 97 setup endpoints under zero, 14 steps down of delay cells
   timing: eco_repair slow setup WNS -135.2 ps TNS -1983.4 ps hold WNS -39.3 ps TNS -853.6 ps
   timing: eco_repair fast setup WNS 135.1 ps TNS 0.0 ps hold WNS -13.3 ps TNS -111.0 ps
   cells: eco 1777 added, 1607 resized, 0 moved, 0 removed
   stage: 6520 nets touched, wires of 0 destroyed here, 6616 nets without wires

These figures take the extracted parasitics for the nets that the ECO left
alone and placement estimates for the 6,520 that it touched, so they hold
only until those nets are routed. The stage's detailed route then started
from R19's route, which the router had left with 590 violations, and its
violation counts ran (``build/geyser_vfu/reports/eco.route.log``):

.. code-block:: text

   28172 5794 4598 2737 2157 1827 1611 1481 1385 1342 1234 1142 1090 1065 1015 922 895 2130 1597 1351 1294

Its iterations took 2 to 12 minutes each up to the eleventh, and 14 to 42
minutes each after that but for one of 6 minutes, on two to four of the
eight threads (CPU time over elapsed time), as in R19's route. The stage
ended after 19,769 s (5.5 hours), its route capped, with more violations
than it started from, and its own extraction, one corner a session, read:

.. code-block:: text

   check: 0 antenna violations after 0 repair rounds
   check: 1294 routing violations
   check: 0 signal nets without wires
   timing: 5_eco.slow default setup WNS -170.6 ps TNS -9421.2 ps hold WNS 6.3 ps TNS 0.0 ps
   check: 5_eco.slow 1927 slew, 1 capacitance, 0 fanout violations
   timing: 5_eco.fast default setup WNS 99.7 ps TNS 0.0 ps hold WNS -9.5 ps TNS -83.3 ps
   stage: eco done after 19769 s

The ECO took hold from -91.4 / -79.0 ps to +6.3 / -9.5 ps (slow / fast)
and setup TNS from -21.8 to -9.4 ns, but not the worst setup path (-170.6
ps, into slice 0 from the L1 return's ``slot_owed`` register; after the
ECO, slice 0 is the slice that leads the top's flops by the most, below). The ECO's reroute of a route that the router
had capped converges no better than that route did: the top's detailed
route has to come out clean, or nearly, before its ECO is worth running.
``build/`` now holds the top's ``5_eco.odb`` made by make (its inputs those
of commit b160838).

The flow's final script (commit 4ed9317, with the macro restore below) then
ran outside make on a copy of that database, in a build folder of its own,
and its clock report one corner a session:

.. code-block:: text

   cells: final 268028 instances, 8849 flops, 283 clock gates, 32650 buffers, 5810 inverters, 8 macros, 11552 SLVT
   macros: 8 macros hold their own LEF's master again, 8 M6 covers removed
   timing: final slow setup WNS -170.6 ps TNS -7383.5 ps hold WNS -1.8 ps TNS -3.7 ps
   timing: final fast setup WNS 111.3 ps TNS 0.0 ps hold WNS -9.5 ps TNS -83.3 ps
   clock: 6_final slow, clk: 8668 flops from 777.1 to 940.0 ps, mean 855.7 ps, skew 162.8 ps
   clock: 6_final slow, worst slew 119.7 ps at u_coalescer.g_set[0].u_set.line[187]$_DFF_P_/CLK over 9140 clock pins
   clock: lead 550.7 ps is outside 470 to 540 ps

(the instance count holds the fill cells). After the ECO's reroute the
slices lead by 487.3 to 550.7 ps at the slow corner (R19 without the ECO:
548.4 to 611.8 ps), since the mean flop arrival fell from 911.2 to 855.7
ps while the spread grew to 162.8 ps (R19: 134.2 ps); at the fast and
typical corners the spread is 111.3 and 123.1 ps and the insertion 600.3
and 718.5 ps, over their limits of 80 / 90 ps and 600 / 700 ps. The GDS,
flat timing and sign-off run were not made on this layout within the run.
Its picture is ``runs/pictures/geyser_vfu_final.png``.

The final stage gives the slices their own abstract again
----------------------------------------------------------

The top reads a copy of the slice's LEF without its M6 obstruction and draws
the cover as a block obstruction (plan ``macro_cover_layer``), so that global
route leaves M7 open above the slices (R16). Sign-off compares the slice's
LEF with the master in the layout, and R19's run failed ``macros`` on it:

.. code-block:: text

   fail lef/vfu_slice: 1 differences from the LEF that the layout was made with: the obstructions on M6

The final stage (``flow/scripts/final.tcl``, commit 6bc7acf) now reads the
slice's own LEF, swaps each slice instance to that master, removes the
route view's master and the eight covers, and stops if the counts disagree.
Applied by the same code to R19's top final layout outside the flow, it
printed ``macros: 8 macros hold their own LEF's master again, 8 M6 covers
removed``, setup read the same -170.59 ps once the final SPEF was read, and
``signoff run signoff/geyser_vfu.toml --only macros`` then passed every item
but the pending row, which was removed:

.. code-block:: text

   FAIL  macros       7 of 8 items passed, 129 s
           fail pending/*: nothing fails under the pending row geyser_vfu:macros: remove the row

The slice's plan has no cover, so its final stage acts as before; its
signature was brought up to date by hand. The level targets
``slice-signoff`` and ``top-signoff`` now pass ``--record`` (commit
b005f11), so that each sign-off run writes its figures to
``runs/signoff.csv``.

The top's grid vias and the slices' lead, judged at global route
----------------------------------------------------------------

Two faults that R19's sign-off run and clock report showed were fixed in the
top's plan (commit 71c8754), and the top was taken again from its grid stage to
global route outside make, with six threads, in a build folder of its own
(from a worktree of that commit, on R18's slice views):

- V6 spacing. pdngen's arrays of the M2 to M7 stack put the V6 cuts of its
  ``via6_7_544_36_1_8_66_66`` vias 34 nm apart, against the rules' 45 nm
  (V6.S.1-2-3 on 66,556 vias in R19's sign-off run). With
  ``-cut_pitch {0.078 0.078}`` on that connect, as the slices' M6 to M7
  connect already had, the grid stage makes ``via6_7_544_36_1_7_78_78``
  instead, whose cuts stand 46 nm apart (read from the two grid-stage
  databases by an odb query of each block via's cuts). The grid check passed
  on VDD and VSS. The DRC deck has not yet read a layout with this grid.
- The slices' lead. On R19's extracted final layout each slice's clock pin
  led the top's flops by 28.5 to 86.7 ps more than at its tree stage (mean
  56 ps): the mean flop arrival rose from 878.3 to 911.2 ps, and the
  slices' pins came 54 ps earlier than the tree stage's estimate on M5. The
  plan's window for the tree stage is now 415 to 485 ps, 56 ps below the
  slices' own insertion, so that after routing they lead by about that
  insertion; the clock report's limit on the final layout stays at 470 to
  540 ps.

Placement came out the same as R18's to the figure (-65.4 ps, 64,298
instances, 2,474 SLVT), and so did the top's own tree and its trim (flops
from 841.5 to 924.3 ps after 130 trim buffers, mean 878.3 ps). The slices
now lead by 461.6 to 483.8 ps (R18: 509.3 to 538.1 ps), with two to eight
delay buffers on each slice's branch. The stages that follow read
(``logs/cts.log`` and ``logs/global_route.log`` of that build folder):

.. list-table::
   :header-rows: 1

   * - stage
     - R18 / R19 (lead 470 to 540 ps)
     - this run (lead 415 to 485 ps)
   * - tree, before repair: hold TNS slow / fast
     - -312.8 / -252.9 ns
     - -239.8 / -192.5 ns
   * - instances after hold repair at the tree stage
     - 80,178
     - 78,513
   * - tree stage after repair: setup WNS; hold slow / fast
     - -99.7 ps; +9.5 / +6.9 ps
     - -99.7 ps; +9.5 / +8.4 ps
   * - first global route: setup WNS; hold slow / fast
     - -66.3 ps; -21.0 / -26.5 ps (R19 trial)
     - -67.1 ps; -20.5 / -26.0 ps
   * - global route after repair: setup WNS (TNS); hold slow / fast
     - -77.7 ps (-0.57 ns); -5.0 / -2.1 ps
     - -38.0 ps (-0.74 ns); -13.1 / -38.7 ps
   * - instances at global route; overflow
     - 81,400; 0
     - 79,221; 0

.. code-block:: text

   timing: global_route slow setup WNS -38.0 ps TNS -742.7 ps hold WNS -13.1 ps TNS -37.3 ps
   timing: global_route fast setup WNS 170.1 ps TNS 0.0 ps hold WNS -38.7 ps TNS -649.3 ps
   cells: global_route 79221 instances, 8849 flops, 283 clock gates, 28694 buffers, 5812 inverters, 8 macros, 3627 SLVT

Hold repair at the tree stage needed 1,665 fewer cells. The worst setup
path at global route is the coalescer's compare in both runs
(``base_upper`` to ``match_held``), now -38.0 ps; the next are the reset
synchroniser's output to a line-clock gate (-35.4 ps), the credit logic's
walk pointer (-31.1 ps) and the ``l1rsp_tag`` inputs (-30.9 ps); no path
into a slice is among the worst five. Hold at the fast corner is worse
after the stage's repair: -38.7 ps on the coalescer's line registers from
set 1 to set 0, and -34.6 ps from slice 3's ``addr_line`` outputs into
them, which the ECO's hold repair has to take. The congestion map is as
R19's (the channels' west ends and both strips carry the most wire).

The top with the new plan, routed
---------------------------------

The detailed route of that global route (the flow's ``route.tcl``, six
threads, lowest CPU priority while the ECO ran beside it) stopped at its
iteration cap after 16,424 s:

.. code-block:: text

   45754 16549 16389 5636 4318 3569 3078 2682 2513 2304 1708 1537 1346 1230 1151 1007 884 1665 1059 861 771
   check: 771 routing violations

against R19's 590 from the same kind of route. The flow's final stage ran
outside make on the routed database, without an ECO (``5_route.odb`` copied
to ``5_eco.odb``), with eight threads, and the clock report one corner a
session:

.. code-block:: text

   timing: final slow setup WNS -152.3 ps TNS -10332.2 ps hold WNS -91.6 ps TNS -28020.5 ps
   timing: final fast setup WNS 139.9 ps TNS 0.0 ps hold WNS -91.9 ps TNS -51932.6 ps
   clock: 6_final slow, clk: 8668 flops from 846.8 to 987.2 ps, mean 911.4 ps, skew 140.4 ps

The slices now lead the top's flops by 499.4 to 563.5 ps at the slow corner
after routing (R19: 548.4 to 611.8 ps; at this run's tree stage 461.6 to
483.8 ps): lowering the window took the lead down by about 48 ps, but three
slices (0, 1 and 2, at the north) are still over the final limit of 540 ps.
The path from the L1 return's ``slot_owed`` register into slice 0 went from
-170.6 to -143.1 ps; the worst setup path is now the coalescer's compare
(-152.3 ps), and hold misses by -91.6 ps (slow) and -91.9 ps (fast) from
the slices' ``addr_line`` outputs into the coalescer's line registers,
which the ECO's hold repair has to take, as it took R19's -91.4 ps above.
The top's mean flop arrival (911.4 ps) and spread (140.4 ps) are as R19's.

Where R19's detailed route left its violations
----------------------------------------------

R19's router report (``reports/route.drc.rpt`` of its routed top, 590
markers) was sorted by where each marker's centre lies:

.. list-table::
   :header-rows: 1

   * - place
     - markers
     - of them shorts
   * - inside a slice's outline, within 8 um of its west edge
     - 212
     - 145
   * - inside a slice's outline, within 8 um of its east edge
     - 111
     - 110
   * - the channels' west ends (x from 20 to 28 um)
     - 175
     - 57
   * - the east strip
     - 45
     - 19
   * - the west strip
     - 28
     - 10
   * - elsewhere
     - 19
     - 10

Inside the slices the shorts are the top's own wires and vias on the slices'
edge pins: for instance an M5 landing of 24 by 84 nm on slice 6's east
pins at x = 311.24 um (the slice's edge is at 311.58 um), short with the
slice's M5 obstruction, and an M6 piece beside it short with the M6 cover
(``srcs: inst:u_slice_6 net:net35844`` and ``srcs: obstruction:
net:net35844``). The router reaches some edge pins from above, through the
slices' obstructions, rather than along M4 from outside. The slice's pins
are M4 stubs of 0.4 um at its edges: 534 on the east edge over 66 um, at
0.096 um at the closest (every second M4 track), and 305 on the west edge at
0.192 um at the closest. Each of the 512 beat data bits reaches the eight
slices through a chain of wire buffers along the east strip (for bit 5, one
net a slice, driven by ``BUFx16f`` cells at x = 312.8 to 315.2 um), so the
strip beside each slice's east edge holds the taps of all 512 bits. The
channels' markers lie in the west ends of the three channels between slices
1 and 4 (83, 50 and 42), 104 of them on M2, among the standard cells where
the channels meet the west strip.

This is a reading of one report, not a tested fix. What would relieve the
pins, for the next pass: room in the slice for the top's vias over its edge
pins (the slice keeping its own M5 and M6 wires out of a margin at its pin
edges, and its abstract leaving that margin open), or the pins spread over
more of the edge or onto a second layer; and less placement density at the
channels' west ends.

Not done in this run
--------------------

- The top's ECO ran under make, but its final stage only outside make, and
  no GDS, flat timing or sign-off run was made of it; ``make signoff`` has
  not been run end to end. The last sign-off run of the top is still R19's,
  of a layout made outside make without the ECO.
- The top with the new plan was routed and taken through the final stage
  only outside make, without an ECO, GDS or sign-off run; the V6 fix has not
  been read by the DRC deck.
- The slice is unchanged (R18); its ``-resistance_aware`` trial waits for
  the ECO to judge hold cells on routed wires (R19).

The next work, from what this run showed:

- Room for the top's vias at the slices' edge pins, and less density at the
  channels' west ends, so that the top's detailed route converges; then the
  top's ECO.
- The top's sign-off run on the new plan, for the DRC deck's reading of the
  grid, and the slices' lead at the north (slices 0 to 2 over 540 ps after
  routing).
