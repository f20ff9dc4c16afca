R18: the slice's ECO in its views, and the top's clock tree
===========================================================

The slice's final stage now reads the post-route ECO's database
(``5_eco.odb``, R17), and the top was taken again from its floorplan on the
views of that final slice, with a clock tree whose core-clock spread the tree
stage trims (commit dd2ee8c) and, from global route on, its clock nets on M6
and M7 (commit db26bf7). Every stage ran under make with eight threads in
``build/``: the slice's final stage and views on commit 26c87fa's flow, the
top's stages through the tree and its repair on dd2ee8c's, and its global
route on db26bf7's. Trial tree stages and global routes ran outside the flow
with three or four threads. The slice's stages before the final stage were
not run again; the shared scripts changed here (``tree.tcl``, ``load.tcl``)
act only where a level's plan asks for them (``clock_skew_window``,
``clock_layers``, a second clock beside the blocks' clock), so their
signatures were brought up to date by hand.

The slice with its ECO
----------------------

The final stage on ``5_eco.odb`` reads, with both corners in one session:

.. code-block:: text

   cells: final 87621 instances, 5732 flops, 191 clock gates, 10832 buffers, 4108 inverters, 6 macros, 2020 SLVT
   timing: final slow setup WNS -78.5 ps TNS -364.3 ps hold WNS 10.4 ps TNS 0.0 ps
   timing: final fast setup WNS 133.0 ps TNS 0.0 ps hold WNS -6.4 ps TNS -6.4 ps

``signoff run`` on that slice (four threads; 24 items passed) leaves four
open:

.. code-block:: text

   fail setup/func/SS: -0.078451 ns (at least 0), wbcmd_buffer_q[0]$_DFF_P_/QN to g_convert[3].u_converter.value[12]$_DFF_P_/D; 11 of 12857 endpoints miss, by 0.3823 ns in all
   fail port_skew/func/SS/clk: 0.058476 ns (at most 0.05), merge_fetch_q[0]$_DFF_P_/CLK at 0.5254, mean 0.4669; 10 of 1040 port registers over
   fail slew/func/TT: 90.967 ps (at most 60), merge1_source[0]$_SDFF_PP0_/CLK; 3 of 5732 pins over
   fail slew/func/SS: 858 pins over; worst u_return_queue.bypass_beat[2]$_DFF_P_/D 0.6052 ns (at most 0.2)
   error run: runs/signoff.csv has no row for vfu_slice: run once with --record, and commit it

A second run with ``--record`` wrote the slice's figures to
``runs/signoff.csv`` (setup -78.5 ps, hold +0.96 ps, 42.4 mW), left slack, clocks and
electrical open as before, and failed the record item only on its pending
row, which was then removed. The final stage times both corners in one session and reads
-6.4 ps of hold at the fast corner; sign-off, which times each corner on
its own, reads +0.96 ps at worst.
Hold now passes at every corner in sign-off (R15: -9.2 ps at the fast
corner). The slice's own clock report on the final layout:

.. code-block:: text

   clock: 6_final slow, clk: 5732 flops from 399.2 to 584.8 ps, mean 498.7 ps, skew 185.6 ps
   clock: 6_final slow, worst slew 100.4 ps at merge1_source[0]$_SDFF_PP0_/CLK over 5929 clock pins
   clock: 6_final slow, worst slew 236.0 ps at clkbuf_leaf_53_u_return_queue.bypass_clk/A over 1475 tree buffer inputs

The clock report counted every clock together
---------------------------------------------

R16 gave the top's flops a spread of 707 ps (300.0 to 1,007.1 ps). Read by
clock on R16's tree-stage database, 181 of those flops are the ring
clock's (300.0 to 359.9 ps), and the core clock's 8,668 flops spread from
752.4 to 1,007.1 ps. The clock report (``clock_report.tcl``) now reports
each clock's flops apart, holds each to the skew limit, and counts a
block's lead from the mean of its own clock's flops; the tree stage also
takes that mean from the blocks' clock alone.

Where the core clock's spread came from
---------------------------------------

The tree builder built 286 trees: one over the 283 clock gates (which it
treats as macros, 401 um of sink wire on average), one over the 1,420
ungated registers, and one behind each gate; it then inserted 147 delay
buffers to balance the register tree against the gates' trees. The
spread came after it: its long-wire repair and the trunk's
(``repair_clock_nets``) buffer long branches after balancing. On R16's
tree-stage database, by leaf net:

.. code-block:: text

   early 728 727-730 n11 BUFx12_ASAP7_75t_L clknet_2_1_0_u_l1_request.g_entry\[1\].entry_clk   (east strip)
   early 735 735-735 n7  BUFx8_ASAP7_75t_L  clknet_leaf_73_u_coalescer.g_set\[0\].u_set.line_clk (middle channel)
   late  914 914-914 n10 BUFx8_ASAP7_75t_L  clknet_leaf_151_clk_regs                             (east strip)
   late  981 981-982 n4  BUFx8_ASAP7_75t_L  clknet_leaf_60_clk_regs                              (west strip, y 489 um)

(mean arrival in ps, range, sinks, driver.) The latest leaves sit in the
west strip north of the coalescer's loop box, at the end of a chain of wire
buffers up the strip. Without the builder's long-wire repair the spread was
wider (403.8 to 1,104.2 ps over all flops); the builder's
``-balance_levels`` is obsolete in this version and did nothing; clusters of
20 sinks within 40 um in place of 10 within 20 gave 716.8 to 974.4 ps.

The trim
--------

The tree stage now trims the spread of one clock where the plan gives a
window (``clock_skew_window``, 70 ps for the top's core clock). Once the
tree's and the trunk's long wires are buffered and the tree's buffers
legalised, it walks the tree from the clock port and, at the highest branch
whose flops all arrive before the window under the latest flop, puts
buffers of the smallest tree size (26 ps each) ahead of the branch, no more
than keeps the branch's latest flop inside the window. In the flow:

.. code-block:: text

   clock: clk flops from 670.4 to 925.4 ps before trim pass 1, 0 buffers so far
   clock: clk flops from 832.3 to 924.3 ps before trim pass 2, 114 buffers so far
   clock: clk flops from 841.5 to 924.3 ps after 130 trim buffers
   clock: 0 delay buffers ahead of the top's own tree, mean flop arrival 878.3 ps

The window is not reached exactly, since a branch that holds both early and
late flops is only trimmed below the point where they part. Legalising the
trim buffers before the tree's own buffers had moved flops by up to 37 ps,
so the tree's buffers are legalised first. The clock report on the
repaired tree (``4_cts``, slow corner):

.. code-block:: text

   clock: 4_cts slow, clk: 8668 flops from 842.5 to 925.2 ps, mean 879.6 ps, skew 82.7 ps
   clock: 4_cts slow, ring_clk: 181 flops from 292.0 to 316.0 ps, mean 297.7 ps, skew 24.1 ps
   clock: 4_cts slow, worst slew 185.9 ps at u_coalescer.g_set[0].u_set.line[187]$_DFF_P_/CLK over 9140 clock pins
   clock: 4_cts slow, u_slice_0/clk 526.3 ps ahead of the flops        (510.6 to 538.8 ps over the eight)
   clock: insertion 925.2 ps is over 800 ps
   clock: slew 185.9 ps is over 60 ps

The core clock's skew is within the 100 ps limit at the tree stage, and the
slices lead within 470 to 540 ps. Insertion (925 ps against 800) and clock
pin slew still miss. The fast and typical reports, run by hand on the same
database after make had stopped on the slow corner's misses:

.. code-block:: text

   clock: 4_cts fast, clk: 8668 flops from 501.4 to 581.9 ps, mean 534.9 ps, skew 80.5 ps
   clock: skew 80.5 ps is over 80 ps
   clock: slew 184.8 ps is over 60 ps
   clock: 4_cts typ, clk: 8668 flops from 626.3 to 703.6 ps, mean 660.9 ps, skew 77.3 ps
   clock: insertion 703.6 ps is over 700 ps
   clock: slew 182.2 ps is over 60 ps

The worst clock pin slew at every corner is on one leaf of the coalescer's
line clock (``line[187]``, 182 to 186 ps), whose leaf buffer's input reads
194 to 197 ps. That net (``clknet_4_10__leaf_u_coalescer.g_set[0].u_set.line_clk``
at the tree stage) is driven by one BUFx12 at y = 500 um and reaches 15 leaf
buffers and the flop ``line[187]`` itself up to 85 um away, with 26.9 fF of
wire and 36.5 to 39.7 fF in all; the repair after the tree leaves clock nets
alone. A trial tree stage outside the flow (three threads, same placed
database) with the tree stage's long-wire repair at 60 um in place of
100 um brought that pin to 66.2 ps, but put 216 trim buffers in and the
core clock's flops at 913.4 to 998.0 ps (84.6 ps), about 73 ps later than the
flow's, and left 175.7 ps at the input of the first buffer behind one of
the L1 request's entry gates (``clkbuf_0_u_l1_request.g_entry[3].entry_clk``).

After the tree and its repair the top read setup -99.7 ps (TNS -5.2 ns)
and hold +9.5 / +6.9 ps (slow / fast), with 12,787 hold buffers (R16:
-117.3 ps, -43.1 / -51.9 ps, 12,613). Placement itself came out worse
than R16's: -65.4 ps with ideal clocks (R16: -1.2 ps) on the coalescer's
compare (``base_line`` to ``match_held``), on the same RTL, scripts and
plan, with only the slice views changed.

Global route: the clock nets on M6 and M7
-----------------------------------------

On M4 to M7 (the kit's clock layers), global route again lengthened the
tree's nets past their estimate. On the tree stage's database:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - first timing at global route
     - tree stage (estimate)
     - clocks on M4 to M7
     - clocks on M6 and M7
   * - core-clock flops (slow, ps)
     - 842.5 to 925.2
     - 857.5 to 1,038.6
     - 839.5 to 984.8
   * - flops clocked after 960 ps
     - 0
     - 1,200
     - 154
   * - setup WNS (slow)
     - 
     - -175.0 ps
     - -144.8 ps
   * - hold WNS slow / fast
     - 
     - -126.9 / -120.7 ps
     - -78.6 / -91.2 ps
   * - hold TNS slow / fast
     - 
     - -26.6 / -67.1 ns
     - -8.7 / -25.6 ns

The flow's stage on M4 to M7 was stopped during its hold repair once the
trial had shown the difference; the stage was then run with the clock
nets on M6 and M7.

On M4 to M7 the worst hold path's capture clock ran through the same
branch of the coalescer's line clock as in R16 (``clkbuf_3_5_0`` to
``clkbuf_3_5_1``, 30.4 fF and 95 ps routed), and the worst setup path's
launch clock through a wire-buffer chain up the west strip whose one stage
took 104 ps. The flow's global route stage with the clock nets on M6 and M7
repeated the trial's first timing exactly, converged to no overflow, and
after repair read:

.. code-block:: text

       final |     269 |     756 |      120 |      0 |   108 |    -0.0% | -111.412 |   -13202.7 |    -1371.4 |     52 | u_slice_0/merge_bypass
   [INFO RSZ-0046] Found 2623 endpoints with hold violations.
       final |     187 |       9 |            0 |    +0.1% | -24.874 | -24.874 | u_coalescer.g_set[0].u_set.line[232]$_DFF_P_/D
   cells: global_route 82978 instances, 8849 flops, 283 clock gates, 32451 buffers, 5812 inverters, 8 macros, 3997 SLVT
   timing: global_route slow setup WNS -129.2 ps TNS -3538.3 ps hold WNS -20.9 ps TNS -20.9 ps
   timing: global_route fast setup WNS 95.3 ps TNS 0.0 ps hold WNS -24.9 ps TNS -26.0 ps
   Error: global_route.tcl, 54 timing: setup -129.2 ps, hold -24.9 ps at global route, past the 70 ps that detailed routing may start from

Hold repair took about 45 minutes (R16: 61 minutes on 4,777 endpoints).
Against R16's stage after repair, setup is 45 ps better and its TNS 8.4
ns better (R16: -174.4 ps, -11.9 ns), but still past the 70 ps from which
detailed routing may start, so the top was again not routed in detail. The
worst paths after repair:

.. code-block:: text

   -129.2 u_l1_return.in_tag[3]$_SDFF_PN0_ to u_slice_0
   -111.8 u_l1_return.in_tag[3]$_SDFF_PN0_ to u_slice_1
   -102.9 u_l1_return.slot_owed[50]$_SDFFE_PN0P_ to u_slice_0
    -99.8 l1rsp_tag[5] (input port) to u_l1_return.in_select[20]$_SDFF_PN0_

The congestion map of the stage is ``runs/pictures/geyser_vfu_global_route.png``.

The port paths and the insertion delay
--------------------------------------

The worst setup paths at global route are now port paths: the L1 return's
tag register to the slices (-144.8 ps) and the ``l1rsp_tag`` inputs to the
return's select registers (-136.2 ps). Their budgets count from a register
at the mean clock arrival, and with the core clock's flops near 880 ps the
5% early and late derates part launch and capture by about 88 ps on every
port path, where a flop-to-flop path gets back its common clock path. On
``l1rsp_tag[1]`` to ``in_select[28]``, the capture register arrives 123 ps
before the reference register on those derates, and the path carries
166 ps of hold buffers (``hold51138``, ``hold52867``) that the tree stage's
repair put there for the same derates on the hold side. The top's flops
sit near 880 ps because they follow the slices' own insertion delay (399
to 585 ps inside the slice) behind a trunk that reaches the slice pins at
about 300 ps; both are the next work on the clock trees.

The trim at the slice
---------------------

The slice's plan does not ask for the trim, so its tree is R15's. A trial
tree stage on the slice's placed database (R15's ``3_place.odb``, three
threads, outside the flow) with ``clock_skew_window`` set to 70 ps for its
clock put 3 trim buffers in and gave, in the clock report of that stage:

.. code-block:: text

   clock: clk flops from 391.7 to 541.9 ps before trim pass 1, 0 buffers so far
   clock: clk flops from 469.6 to 541.3 ps after 3 trim buffers
   clock: 4_tree slow, clk: 5732 flops from 470.3 to 544.7 ps, mean 516.0 ps, skew 74.4 ps
   clock: lead 114.0 ps is outside 60 to 100 ps

Two descriptor-cache SRAMs and one return-queue SRAM then lead the flops
by 100.4 to 114.0 ps in that report, outside the plan's 60 to 100 ps.

The slice's plan then asked for the trim (commit 768340c), and the slice
was run from its tree stage under make with eight threads in a build folder
of its own (R15's stages through placement copied in, their signatures
brought up to date by hand):

.. code-block:: text

   clock: clk flops from 469.6 to 541.3 ps after 3 trim buffers
   timing: cts slow setup WNS -31.8 ps TNS -1105.6 ps hold WNS 10.5 ps TNS 0.0 ps
   timing: cts fast setup WNS 114.9 ps TNS 0.0 ps hold WNS 2.9 ps TNS 0.0 ps
   timing: global_route_first slow setup WNS -103.1 ps TNS -2423.0 ps hold WNS -32.3 ps TNS -104.0 ps
   timing: global_route_first fast setup WNS 104.7 ps TNS 0.0 ps hold WNS -46.8 ps TNS -995.2 ps
       final |      95 |     372 |       35 |      2 |    22 |    -0.0% |  -73.482 |     -316.4 |     -361.8 |     16 | g_convert\[3\].u_converter.value\[13\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 563 hold buffers.

After the tree the slice was where R15 left it (-30.2 ps), but at global
route setup repair stopped at -73.5 ps on the same converter cone (R15:
-63.9 ps after the whole stage), past the 70 ps from which detailed routing
may start, and the incremental global route after hold repair had not
finished after 38 minutes (R15's whole stage took 17), so the run was
stopped and the trim taken back out of the slice's plan. The slice's stages
in ``build/`` are R15's and R18's; with the plan restored, make repeated the
slice's floorplan to placement stages byte for byte.

Open
----

- The top's timing at global route (-129.2 ps after repair) is past the
  70 ps from which detailed routing may start. Its worst paths are port
  paths and the L1 return's paths to the slices, which lose about 88 ps
  to the derates on an insertion delay near 880 ps; shortening the
  trunk to the slices and the slice's own insertion delay is the next work
  on the tree, and the paths from the return's tag and credit registers
  to the slices the next work on placement.
- The top's global route still moves the core clock's flops past the tree
  stage's estimate (839.5 to 984.8 ps against 842.5 to 925.2 ps), though
  far less on M6 and M7.
- The top's clock pin slew (185.9 ps at the tree stage) and insertion
  (925 ps against 800) miss the plan's limits.
- The slice's spread (185.6 ps after routing) stays: the trim gave 74.4 ps
  at its tree stage but a worse global route, and is not in its plan.
