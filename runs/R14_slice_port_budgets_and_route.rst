R14: slice port budgets, clock tree and routing at M = 2
=======================================================

The slice at M = 2 (commit d019c85's RTL) was taken from synthesis through
the clock tree, global route and detailed route with the flow of commit
9916d8b and the route stage fix of the commit that added this record, in the
working tree, with ``make slice-cts``, ``make slice-final`` and eight threads.
The top was placed beside it with four threads on the slice's views from
this run's placement (``make top-place``).

Diagnosis at the clock tree
---------------------------

After the tree, hold at the slice inputs was the largest repair. The input
delays count from the mean flop arrival, which at the slow corner is about
400 ps after the clock pin, and the 5% early and late derates open about
40 ps over that insertion. With a minimum input delay of 0 ps, hold repair
before this run put about 4,000 to 8,700 buffers on the beat inputs east of
the queue macros (R10), where global route then overflowed. The tool's hold
paths read, for one beat-side input:

.. code-block:: text

   Startpoint: merge_slot[2] (input port clocked by clk)
   Endpoint: merge_slot_q[2]$_DFF_P_
                  341.53 ^ addr_line[101]$_DFF_P_/CLK   (reference flop, early)
                  421.46 ^ merge_slot_q[2]$_DFF_P_/CLK  (capture flop, late)
                  -66.43   slack (VIOLATED)

The worst setup path after the tree was the beat input gate's enable,
-58.5 ps, because the gate is clocked 172 ps ahead of the reference flop
and its enable setup is 44.6 ps:

.. code-block:: text

   Startpoint: beat_fill (input port clocked by clk)
   Endpoint: u_beat_input_gate.u_cell (rising clock gating-check end-point clocked by clk)
                             -58.5   slack (VIOLATED)

Changes
-------

- A hold budget of 20 ps on the functional inputs, the least clock-to-output
  of the top register that launches each (the constraints document, Slice
  partition budgets), with the reset and scan ports kept at 0 ps.
- The four inputs that open input clock gates (``disp_valid``,
  ``beat_valid``, ``beat_fill``, ``merge_bypass``) leave the slice 45% of
  the cycle, 420 ps after the uncertainty.
- Hold repair may use the kit's delay cells HB1 to HB4, about 50 ps a stage
  at the slow corner.
- Global route holds back 10% of each layer's tracks instead of 15%.
- Detailed routing may start from -40 ps instead of -20 ps; the global route
  stage's guard no longer fails on a Tcl name clash, and the route stage no
  longer passes the layer options that the router now refuses (DRT-0509).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R10 (M = 4, hold budget 0 ps)
     - R14
   * - instances placed
     - 
     - 35,904
   * - hold buffers after the tree
     - 8,757
     - 3,751
   * - setup WNS after the tree, slow
     - -62.3 ps
     - -20.3 ps (TNS -297 ps)
   * - hold WNS after the tree, slow / fast
     - +13.4 / +9.0 ps
     - +16.2 / +7.7 ps
   * - global route overflow
     - 965 congested places
     - 0
   * - setup WNS at global route, slow
     - not reached
     - -34.4 ps (TNS -455 ps)
   * - hold WNS at global route, slow / fast
     - not reached
     - +13.1 / +2.1 ps

With 15% of the tracks held back, this run's placement left 126 overflows in
99 places, 55 of them at the top of the channel between the low queue pair
(x 220 to 240 um, y 40 to 60 um) on M3 and M5; with 10% it left none.

The clock report still fails at the slow corner after the tree:

.. code-block:: text

   clock: 4_cts slow, 5732 flops from 384.2 to 472.9 ps, mean 419.2 ps, skew 88.7 ps
   clock: 4_cts slow, worst slew 75.7 ps at u_beat_input_gate.u_cell/CLK over 5929 clock pins
   clock: 4_cts slow, worst slew 104.3 ps at clkbuf_leaf_49_u_return_queue.bypass_clk/A over 1404 tree buffer inputs
   clock: slew 75.7 ps is over 60 ps

The SRAM clock pins lead the mean flop arrival by 74.9 to 82.2 ps, inside
the 60 to 100 ps that the plan asks.

The worst setup paths at global route are beat data inputs that hold repair
padded with two HB4 cells each (218 ps at the slow corner), whose flops sit
50 ps ahead of the mean arrival:

.. code-block:: text

   Startpoint: beat_data[122] (input port clocked by clk)
   Endpoint: beat_data_q[122]$_DFF_P_
        1242.3 v hold21300/Y (HB4xp67_ASAP7_75t_L)
        1358.1 v hold20226/Y (HB4xp67_ASAP7_75t_L)
                             -34.4   slack (VIOLATED)

The top, placed on this slice's views, reads WNS -76.7 ps (TNS -1,078 ps)
at the slow corner with ideal clocks, past the -50 ps target; its worst
paths are the coalescer's head loop between its two address sets, made
mostly of wire buffers (R12 read -42.6 ps on the same RTL).

A first clock tree of the top was started on these placed views and
stopped after its tree stage, which spread the flops from 415.6 to
3,751.2 ps (mean 3,499.9 ps over 8,849 flops); the log shows several hundred
small trees of two levels and five or six sinks. The latest flop,
``u_coalescer.base_upper[4]`` at 3,821.6 ps, sits behind a chain of
delay buffers (``delaybuf_1107_clk`` onward, about 24 ps each) that the tree
builder added to balance the top's flops against the slice clock pins. The
slice views of this run come from the placed slice, with ideal clocks, so
what the builder balanced against is not a measured insertion delay; the
tree stage of the top needs views from the routed slice, and a look at the
insertion delay that the builder reads from them, before its hold repair is
worth running.

Detailed route
--------------

Detailed routing started from the global route above with no iteration
limit. The router's violation count after each of its iterations read:

.. code-block:: text

   0: 21994   1: 8743   2: 8157   3: 4365   4: 3849   5: 3443   6: 3260   7: 3061   8: 2831
   9: 2334  10: 1770  11: 1359  12: 1256  13: 1134  14: 960   15: 827   16: 750

After iteration 16 the remaining violations were shorts and end-of-line
keep-outs on M2 to M4 (iteration 16: 179 shorts, 346 eolKeepOut, 96 EOL,
75 metal spacing, 40 cut spacing), and the iterations took ten minutes
each on what was one thread in effect (``cpu time = 00:10:13, elapsed time
= 00:10:01``). At that rate the run would not end within the session, so it
was stopped after two hours, and the route stage now stops the router after
six iterations for this first full pass, and leaves antenna repair to a
route that the router finishes.

With the router stopped after six iterations (``make slice-final``, the
flow of commit a7498a8 and the GDS fix of 86f1be7), the route stage and the
final stage read:

.. code-block:: text

   check: 0 antenna violations after 0 repair rounds
   check: 3260 routing violations
   timing: route WNS -34.3 ps TNS -449.4 ps
   cells: final 87022 instances, 5732 flops, 191 clock gates, 10246 buffers, 4135 inverters, 6 macros, 1377 SLVT
   timing: final slow setup WNS -21.8 ps TNS -114.9 ps hold WNS -1.6 ps TNS -1.6 ps
   timing: final fast setup WNS 136.7 ps TNS 0.0 ps hold WNS -16.0 ps TNS -150.5 ps
   stream: wrote /work/main/build/vfu_slice/6_final.gds.new with 158 cells
   clock: 6_final slow, 5732 flops from 380.3 to 501.5 ps, mean 433.0 ps, skew 121.3 ps
   clock: 6_final slow, worst slew 100.2 ps at u_beat_input_gate.u_cell/CLK over 5929 clock pins

The instance count includes the fill cells. ``make slice-signoff`` then ran
``signoff run`` on this layout. Its lines for the layout checks:

.. code-block:: text

   OPEN  routing      3 of 32 items passed
   OPEN  drc          3 of 10 items passed
   OPEN  lvs          6 of 7 items passed      (61 shorts, VDD to VSS among them)
   OPEN  slack        33 of 36 items passed    (setup -35.4 ps SS, hold -3.1 ps FF)
   OPEN  clocks       9 of 10 items passed     (port_skew 58.2 ps against 50 ps)
   OPEN  electrical   6 of 13 items passed     (slew over 200 ps on 630 pins at SS)
   OPEN  parasitics   0 of 3 items passed      (the six SRAM clock buffer nets)
   OPEN  rtl, structure, crossings, equiv, power, ir: the final netlist could not be read
   PASS  size, constrained, sdc, coverage, mutants; antenna, placement, grid, macros, corners
         passed except for their pending rows, which the run asks to remove
   SIGNOFF FAIL vfu_slice (not signed off): 9 passed; failed: placement, macros, grid, antenna, corners;
     open: gatesim, equiv, rtl, structure, crossings, routing, power, ir, drc, lvs, parasitics, slack,
     clocks, electrical, record; not applicable: frozen, rebuilt, levels, goals, faults

The five failed checks failed only on their stale pending rows, which were
then removed.

Nearly every routing, DRC and LVS marker lies at x 234 to 242 um and
y 19 to 36 um, in the 14 um channel between the low queue pair, where the
write fan-out, the bank select and the merge input register of the low half
of the beat meet the macros' M4 pins; that channel is what the router did
not finish. The netlist checks failed because the tree stage gave each SRAM
clock buffer and its output net one name (``early_clock_0``), which the
netlist reader refuses; the flow was fixed after this run and not rerun.
The same nets are the six that extraction left without parasitics.
