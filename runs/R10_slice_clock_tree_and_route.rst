R10: first clock tree and route of the slice
============================================

The slice was taken past placement for the first time with the new stages
(``make slice-cts slice-final THREADS=8``): the clock tree with early SRAM
clocks, repair after the tree at the slow and fast corners, and global route,
which failed with congestion.
The RTL is that of R3.

Clock tree
----------

The first tree, with the tree builder's default clusters, put 150 ps between
the earliest and the latest flop and clocked the beat input gate 187 ps ahead
of the mean flop arrival. That gate takes its enable from ``beat_fill``, so
the path failed by 44 ps:

.. code-block:: text

   Startpoint: beat_fill (input port clocked by clk)
   Endpoint: u_beat_input_gate.u_cell (rising clock gating-check end-point clocked by clk)
                84.8   18.5 1214.7 ^ u_beat_input_gate.u_cell/CLK (ICGx1_ASAP7_75t_L)
                      -56.9 1127.8   library setup time
                             -43.8   slack (VIOLATED)

Clusters of 10 sinks within 20 um, and two clock gates within 20 um, brought
the gate to 153 ps ahead of the mean and the spread to 78 ps, measured on the
placement estimate. Larger clusters of clock gates (8 or 12 within 40 or
80 um) shortened the mean arrival by 25 to 45 ps but spread the flops over
145 to 165 ps, and ``-balance_levels`` or ``-distance_between_buffers 30``
changed little.

Hanging the SRAM clock pins straight on tree nets loaded those nets with
25 fF each and put the macros 20 ps behind to 50 ps ahead of the flops, and
the clock of 245 flops 100 ps late. Each SRAM now has a buffer of its own
beside the macro, whose input is moved between tree nets until the lead
fits. On the tree stage the six leads were 61 to 89 ps.

The insertion delay is about 410 ps at the slow corner. The clock gates sit
at 244 to 370 ps, below five levels of ``BUFx12``, and the bypass gate's 512
flops in the two queue channels take another 208 ps. Every port input then
needs hold buffers, because the top launches at the mean arrival with the
early derate and the slice captures with the late one:

.. code-block:: text

   timing: cts_tree slow setup WNS -36.6 ps TNS -677.0 ps hold WNS -115.7 ps TNS -50090.5 ps
   timing: cts_tree fast setup WNS 113.5 ps TNS 0.0 ps hold WNS -76.7 ps TNS -45496.3 ps
   [INFO RSZ-0046] Found 3200 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8757 hold buffers.
   timing: cts slow setup WNS -62.3 ps TNS -3392.2 ps hold WNS 13.4 ps TNS 0.0 ps
   timing: cts fast setup WNS 106.7 ps TNS 0.0 ps hold WNS 9.0 ps TNS 0.0 ps

Of the 8,757 hold buffers, 4,861 lie on paths from the input ports, and
3,413 of those on ``beat_data`` (6.7 a bit). Nearly 3,900 were placed in the
12 um east margin beside the beat registers, which they overfill. The
legaliser first failed there (DPL-0036 on 242 cells), and with cells allowed
to move 60 um the beat registers moved west, so that the beat inputs now miss
setup by up to 62 ps.

The hold margin of 10 ps costs much of this. Repair of the same tree with no
hold margin, in a scratch copy of the build, found 1,579 endpoints instead of
3,200 and added 5,534 buffers:

.. code-block:: text

   timing: cts slow setup WNS -34.3 ps TNS -323.9 ps hold WNS 1.8 ps TNS 0.0 ps
   timing: cts fast setup WNS 117.1 ps TNS 0.0 ps hold WNS -1.0 ps TNS -1.1 ps

The clock report of the repaired tree failed at the slow corner:

.. code-block:: text

   clock: 4_cts slow, 5733 flops from 386.7 to 474.9 ps, mean 417.7 ps, skew 88.2 ps
   clock: 4_cts slow, worst slew 78.2 ps at u_beat_input_gate.u_cell/CLK over 5930 clock pins
   clock: 4_cts slow, u_return_queue.g_bank[0].u_low.u_macro/clk 50.4 ps ahead of the flops
   clock: slew 78.2 ps is over 60 ps
   clock: lead 50.4 ps is outside 60 to 100 ps
   clock: the tight limits of tests/cases/clock_tight_skew were rejected, as they must be

The repaired slice, with the hold buffers dense along the east edge and the
sparser strip above the queue:

.. image:: pictures/vfu_slice_cts.png
   :width: 100%

Global route
------------

With the platform's adjustment of 0.25 and the tree's non-default rule on
its root nets, global route ran for over 30 minutes, dropping the rule net by
net (GRT-0273), and was stopped. Without the rule it ended with 1,769
overflows after ten extra iterations. Of its 1,328 congested places, 1,020
are horizontal and 1,030 lie between x = 160 and 220 um at y = 40 to 68 um,
above the queue macros. An adjustment of 0.15 left 26:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              391083        177581           45.41%             1 /  0 / 14
   Total          2102122        840117           39.97%             3 /  2 / 26

The tree is now built with ``-apply_ndr none``, global route holds back 15%
of the tracks, and global placement keeps the strip above the queue at 50%
cell density. That placement met timing at +38.0 ps (R3: +47.1 ps) at 49.8%
utilization. The flow was run again from the floorplan with these settings,
and global route failed after 43 minutes:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its report lists 965 congested places. West of x = 220 um only 53 remain, and
912 lie east of it, where the beat registers and their hold buffers
stand after the legaliser spread them. The overflow now comes from the hold
buffers of the ports, and detailed routing was not started.

The scratch copy repaired without hold margin did not route either. Its
global route ended with 306 overflows after 50 extra iterations, and 155 of
its 194 congested places lie east of x = 220 um:

.. code-block:: text

   M3              490764        242143           49.34%             0 /  5 / 95
   M5              463597        105360           22.73%             0 /  5 / 128
   Total          2101992        885189           42.11%             6 / 11 / 306
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its congestion picture was not saved, because the stage passed the heat map
to ``save_image`` in a form it refuses (GUI-0019). The stage now passes it as
a two-element list.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - figure
     - change
     - before
     - after
   * - flop spread, slow, placement estimate
     - clusters of 10 in 20 um
     - 150 ps
     - 78 ps
   * - beat input gate ahead of the mean
     - clusters of 10 in 20 um
     - 187 ps
     - 153 ps
   * - global route overflow on the repaired tree
     - adjustment 0.25 to 0.15
     - 1,769
     - 26
   * - congested places at x = 160 to 220 um, y above 40 um
     - strip held to 50% density
     - 1,030
     - 51
   * - hold buffers after the tree
     - hold margin 10 to 0 ps (scratch copy)
     - 8,757
     - 5,534
   * - congested places, flow's global route
     - hold margin 10 to 0 ps (scratch copy)
     - 965
     - 194 (306 overflows)

Not run or not passed
---------------------

No layout was routed in this run, so no detailed route, extraction, GDS,
views or sign-off run of the layout exists yet. The final stage and the GDS
stream were tried once on a copy of ``4_cts.odb`` as a check of the scripts.
The filler needs fill cells of both Vts in use (DPL-0050 with the primary Vt
alone), and the set-up now lists both. Extraction of that unrouted copy found
no wire, so the views were not tried. The stream wrote 149 cells, with the
two SRAM masters empty as the platform allows. The function checks ran on
their own (``--only lock,design,bench,coverage,mutants,size``): design, bench
and size passed, and coverage (100% of lines and branches) and mutants (93%,
and 90% in control logic) met their bars, failing only on their pending rows,
which are now removed. The early checks of the repaired
tree (``--early build/vfu_slice/4_cts.odb``) passed sdc, constrained,
exceptions and the tap rule.

The next steps are fewer hold buffers at the ports, which needs a smaller
hold margin or one applied only at the fast corner and a shorter insertion
delay (the bypass and merge gates split by channel, fewer levels above the
clock gates), room for the beat registers and their hold buffers at the east
edge, and a clock for the beat input gate within 60 ps of slew.
