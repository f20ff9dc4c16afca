R16: M7 above the slices, a sparser top, and the loop box in the west strip
==========================================================================

The top at M = 2 (the RTL of d019c85, unchanged) was taken again through
the flow of commit 76a2488 and its successor on R15's routed slice and its
views, with eight threads (``make top-cts``, ``make top-final``). Trial
placements ran outside the flow with four threads, each judged by a global
route with three extra iterations and congestion allowed on the legalised
placement (``global_route -allow_congestion -congestion_iterations 3``,
same layers and adjustments), with the router's congestion map per layer.
The slice was not run again. The shared scripts changed here act only where
a level's plan asks for them (``macro_cover_layer``, ``place_density``), so
the slice's stage signatures were brought up to date by hand.

The global router closed M7 above the slices
--------------------------------------------

R15's global route overflowed by 283,406, and the congestion map put it in
the channels. Drawn per layer on a placement with R15's settings, the map
showed 141,600 of the overflowing places on M3 above the slices, where M3
has no track at all, and M7 above the slices as closed as M3: the router's
resource table gave M7 1,406,239 tracks, about the share of the die that
lies outside the slices. Read with a copy of the slice LEF whose OBS leaves
out M6, M7 had 5,339,401:

.. code-block:: text

   slice LEF as written     M7  Vertical   1406239   1406239   0.00%   Total overflow 547714
   M6 cover as a block      M7  Vertical   5339401   5339401   0.00%   Total overflow 147179
   obstruction

(first pass, no extra iterations, on R15's tree-stage database). The router
closes the layer above a macro's top obstruction. Removing the top's M7
straps opened 1% more of M7 and removing every special wire 13%, and
leaving the implant layers out of the cover changed nothing. Every wire
between the channels had gone through the strips or over the slices on
closed layers.

The top now reads a route view of the slice LEF without its M6 cover
(``route_view`` in ``load.tcl``, written to the level's ``setup`` folder),
and the power-grid stage puts the cover back as a block obstruction on M6
over each slice once the grid has reached the slices' M6 pins. The router
then treats M6 above the slices as closed and M7 as open, and the detailed
router sees the same obstruction. The slice's own LEF, which is the hand-off
view, is unchanged.

Density and the loop box
------------------------

With M7 still closed, trial placements showed the channel overflow on the
horizontal layers falling with the target density (overflowing places in
the west halves of the channels):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - global placement
     - M2
     - M4
     - M6
   * - density 0.62 (R15's setting)
     - 3,332
     - 2,547
     - 2,095
   * - density 0.40
     - 543
     - 227
     - 220
   * - density 0.35
     - 215
     - 86
     - 95

Density limits over the channels (``setMaxDensity`` at 40%) were tried
first, and routability-driven placement as well, but with the coalescer's
loop region each diverged (GPL-0305 and GPL-0307, six trials). The top now
places at a target density of 0.40. Its utilisation is 18.0%.

On the placed top with both changes, the diagnostic route left 777
overflows, and the flow's global route stage converged to none in 12
minutes. Its first timing, though, read -199.0 ps of hold at the fast
corner (TNS -318.7 ns), because the clock net from a wire buffer in the
middle channel to the writeback output gate, 100 um apart, came out at
63.5 fF and 597 ps of slew (198.9 ps of wire delay). The router had taken
it round the west end of the coalescer's loop box (80 to 150 um in the
middle channel), where M2 and M6 overflowed most. About 500 nets ran
between the box and the coalescer cells beside it to the west (499 in a
trial with the box widened to 190 um), through a channel of about 600
tracks. The stage was stopped.

The box is now the west strip at mid-height (1.5 to 18.4 um across, 82 um
tall). The placed top then met timing within 2 ps, and its diagnostic
route left 950 overflows, in the channels only 23 places on M2, 9 on M4
and 6 on M6 (against 65, 38 and 31 with the box in the middle channel);
most of the rest sit at the slices' west-edge pins:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, top
     - R15
     - R16
   * - instances placed
     - 63,462
     - 64,180
   * - setup WNS placed / after the tree
     - +1.9 / -189.2 ps
     - -1.2 / -117.3 ps
   * - hold after the tree, slow / fast
     - +9.9 / +9.0 ps
     - -43.1 / -51.9 ps
   * - hold buffers after the tree
     - 8,953
     - 12,613
   * - flop clock arrivals (slow)
     - 293.9 to 974.2 ps
     - 300.0 to 1007.1 ps
   * - slices ahead of the mean flop
     - 506 to 533 ps
     - 473 to 539 ps
   * - global route overflow
     - 283,406 (diagnostic)
     - 0 (the flow's stage, 7 minutes)
   * - first timing at global route, slow setup / hold
     - not reached
     - -189.0 / -137.4 ps
   * - after repair at global route, slow setup / hold slow / hold fast
     - not reached
     - -174.4 / +19.0 / -3.2 ps

The scan pins
-------------

The southern slices' scan chains (16 to 31) now enter and leave on the south
edge, and the northern slices' on the north edge. R15's worst path after
the tree, ``scan_in[30]`` to ``u_slice_7`` at -189.2 ps, is gone; the worst
paths after the tree are now the L1 return tag and the ring input
(``l1rsp_tag[2]`` at -117.3 ps), whose input budgets count from the tree's
mean arrival and which carry hold buffers.

Global route: the clock nets
----------------------------

At global route the tree came out slower and wider than its estimate. The
tree stage times clock wires at M5's resistance and capacitance along their
Steiner trees, but the router, clearing overflow over 50 extra iterations,
lengthened clock nets as it did signal nets. On the path that fails hold
worst, the net from ``clkbuf_3_5_0`` to ``clkbuf_3_5_1`` of the coalescer's
line clock carries 11.9 fF on the estimate and 32.6 fF routed, and the line
register at its end is clocked at 862.3 ps on the estimate and 980.8 ps
routed:

.. code-block:: text

   Startpoint: u_slice_0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_coalescer.g_set[1].u_set.line[30]$_DFF_P_
                  155.1   51.0  769.2 ^ clkbuf_3_5_1_u_coalescer.g_set[1].u_set.line_clk/A (BUFx12_ASAP7_75t_L)
                   23.4    1.3  980.8 ^ u_coalescer.g_set[1].u_set.line[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               -137.4   slack (VIOLATED)

A global route of the same database without extra iterations
(``-congestion_iterations 0``, congestion allowed) put 13.9 fF on that net
and clocked the register at 897.4 ps (hold -53.7 ps), so it is the
iterations that clear overflow which lengthen the tree's nets.

The stage's repair then read:

.. code-block:: text

   timing: global_route_first slow setup WNS -189.0 ps TNS -10438.7 ps hold WNS -137.4 ps TNS -33542.9 ps
   timing: global_route_first fast setup WNS 136.8 ps TNS 0.0 ps hold WNS -113.0 ps TNS -79260.2 ps
       final |      18 |     428 |      121 |      3 |    77 |    +0.0% | -130.136 |    -7341.5 |    -1505.8 |     31 | u_slice_0/merge_bypass
   [INFO RSZ-0046] Found 4777 endpoints with hold violations.

Setup repair stopped at -130.1 ps (the merge sequencer's outputs to the
northern slices). Hold repair on the routed parasitics took 61 minutes on
its 4,777 endpoints, resized 268 cells and added one buffer, and the stage
ended on its start check:

.. code-block:: text

       final |     268 |       1 |            0 |    +0.2% |  -4.416 | -37.490 | u_l1_return.in_select[22]$_SDFF_PN0_/D
   cells: global_route 84433 instances, 8849 flops, 283 clock gates, 33905 buffers, 5813 inverters, 8 macros, 4193 SLVT
   timing: global_route slow setup WNS -174.4 ps TNS -11907.5 ps hold WNS 19.0 ps TNS 0.0 ps
   timing: global_route fast setup WNS 136.9 ps TNS 0.0 ps hold WNS -3.2 ps TNS -32.3 ps
   Error: global_route.tcl, 54 timing: setup -174.4 ps, hold -3.2 ps at global route, past the 70 ps that detailed routing may start from

The worst setup paths now start at registers that the tree clocks late:

.. code-block:: text

   -174.4 u_coalescer.base_upper[6]$_DFFE_PP_ u_coalescer.match_held[13]$_DFF_P_
   -171.5 u_l1_return.in_tag[4]$_SDFF_PN0_ u_slice_0
   -160.7 u_l1_return.in_tag[4]$_SDFF_PN0_ u_slice_1
   -151.8 u_l1_return.in_tag[4]$_SDFF_PN0_ u_slice_7

The coalescer's base register is clocked 1,069.7 ps after the clock port.
The L1 return's tag register in the east strip is clocked at 899.5 ps and
feeds every slice's merge inputs, whose setup the slice's view counts from
the slice's clock pin (slice 0's pin at 287.6 ps, and the view lets data
reach ``merge_bypass`` 71.4 ps after it). The data must arrive by
1,328.9 ps, 429 ps after the launch, and takes 590 ps of logic and wire. With setup
past the 70 ps from which detailed routing may start, the top was not
routed in detail, and it has no GDS or sign-off run. The stage saved
``5_global_route_failed.odb`` and its congestion map
(``geyser_vfu_global_route.png`` in ``runs/pictures``).

Open
----

- The top's own tree spreads its flops from 300 to 1,007 ps at the slow
  corner (707 ps, against the skew limit of 100 ps), and the global
  router's overflow iterations lengthen its nets past their estimate. The
  tree and the routing of its nets are the next work at the top, ahead of
  its detailed route.
- The top's database holds the route view of the slice master, whose M6
  cover is a block obstruction instead. No detailed route, GDS or sign-off
  run has read such a database yet.
- The slice's routed database, views and sign-off figures are R15's.
