R22: the top's route and ECO under make, and the IR drop at the slices
======================================================================

R22 routed the top in detail under make with the plan of R21 (the grid's
narrow stacks, the routing blocks beside the slices' edges and the lower
lead window, commits c07feed and 4a8c972), on the global route that R21's
make run had left (``build/geyser_vfu/5_global_route.odb``, -50.1 ps after
repair, no overflow). It then ran the ECO stage under make, and took the
same route through the final stage, GDS, the clock report and a sign-off
run outside make without the ECO, side by side. It also ran the slice's
sign-off run again, read where the top's IR drop comes from, and ran the
top's scan-shift simulation for the first time. The slice is R18's
throughout. Thread counts: the route, the ECO and the final stage twelve,
the top's sign-off run eleven, the slice's sign-off run and the work outside
make three, the project's own checks two or fewer.

The slice's sign-off run again
------------------------------

``make slice-signoff`` on R18's final slice (commit bdec31a, three threads,
about 70 minutes):

.. code-block:: text

   SIGNOFF OPEN vfu_slice (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

R18's run had ended FAIL on its ``record`` row alone, which was removed in
R21; its figures are those of R18's run (setup -78.5 ps on 11 endpoints,
clock pin slew 91.0 ps at TT, the slew misses). The top's level check needs PASS from this
run, so it stays open with it.

The top's detailed route under make
-----------------------------------

``make top-route THREADS=12`` (commit bdec31a; only the route stage ran)
took 2 hours 35 minutes:

.. code-block:: text

   R21 trial Z: 38631 12388 12015 3866 2685 2137 1926 1722 1551 1375 1024 745 665 574 505 404 343 1235 376 302 246
   R22:         38686 12204 11052 3778 2603 2094 1762 1583 1408 1236  824 658 475 382 245 226 176  557  202  143  110
   check: 0 antenna violations after 0 repair rounds
   check: 110 routing violations
   timing: route default setup WNS -50.1 ps TNS -705.4 ps hold WNS -4.4 ps TNS -4.4 ps

Against trial Z (the same plan on R20's netlist, outside make), the route
is below it from iteration 1 on, and ends at 110 markers against 246.

Sorted by where each marker's centre lies, as in R21:

.. list-table::
   :header-rows: 1

   * - place
     - markers
     - of them with VDD or VSS
   * - the slices' west edges and the channels' west ends (x = 18.5 to 28 um)
     - 51
     - 1
   * - the east strip
     - 44
     - 31
   * - the slices' east edges
     - 4
     - 0
   * - the west strip
     - 4
     - 4
   * - over the slices and in the channels
     - 7
     - 4

45 of the west ones lie at x = 19 to 20 um, just outside the slices' west
edge (20.016 um): M2 spacing, M3 shorts and M4 end-of-line keep-outs at
the edge pins, none on M5. 38 of the east strip's lie at x = 318 to 319.4
um, under the strip's middle strap pair (VSS at 318.008 um, VDD at 318.872
um), 29 of them M3 spacing or shorts with VDD or VSS: the stacks from the
rails to that pair are two cuts wide now, and the strip is among the most
congested places on the congestion map (``runs/pictures/geyser_vfu_global_route.png``).

The same route through the final stage, without the ECO
-------------------------------------------------------

While the ECO ran under make, a worktree of commit 2f6ab6f took a copy of
the routed database, as ``5_eco.odb``, through the flow's final stage, its
GDS and the clock report one corner a session, with three threads
(``final.tcl`` in 199 s):

.. code-block:: text

   macros: 8 macros hold their own LEF's master again, 8 M6 covers removed
   macros: 48 edge blocks removed
   timing: final slow setup WNS -112.3 ps TNS -9262.1 ps hold WNS -78.4 ps TNS -12612.5 ps
   timing: final fast setup WNS 117.0 ps TNS 0.0 ps hold WNS -65.5 ps TNS -27199.7 ps
   clock: 6_final slow, clk: 8668 flops from 844.6 to 984.5 ps, mean 908.9 ps, skew 139.9 ps
   clock: 6_final slow, worst slew 129.3 ps at u_coalescer.g_set[0].u_set.line[187]$_DFF_P_/CLK over 9140 clock pins
   clock: lead 468.1 ps is outside 470 to 540 ps

Extracted, setup is -112.3 ps (trial Y: -152.4 ps; R19: -170.6 ps), worst
from ``u_l1_return.slot_owed[25]`` into slice 0, then the coalescer's
compare (``base_upper[21]`` to ``match_held[43]``, -107.2 ps). Hold is
-78.4 ps at SS and -65.5 ps at FF, from slice 0's outputs into the
coalescer's line registers. The slices lead the top's flops by 468.1 to
532.2 ps at the slow corner (trial Y: 495.1 to 559.1 ps), against 436.1 to
458.3 ps at the tree stage, so routing moved the window up and widened it
from 22 to 64 ps. The top's flops spread over 139.9 ps, insertion 984.5
ps.

The ECO under make
------------------

``make top-eco THREADS=12`` (commit 7a53eac, which stops the ECO's router
after iteration 12) took 8,748 s. On the routed database, extracted:

.. code-block:: text

   timing: eco_before slow setup WNS -112.3 ps TNS -7306.8 ps hold WNS -78.4 ps TNS -12612.5 ps
   timing: eco_setup slow setup WNS -91.2 ps TNS -649.0 ps hold WNS -78.4 ps TNS -12621.8 ps
   cells: 33 endpoints under the setup margin, 13 clock buffers added before them
   cells: 22 hold endpoints under the margin, 19 cells inserted
   cells: 158 setup endpoints under zero, 15 steps down of delay cells
   timing: eco_repair slow setup WNS -91.2 ps TNS -4735.8 ps hold WNS -1.7 ps TNS -4.1 ps
   cells: eco 2338 added, 897 resized, 0 moved, 0 removed
   stage: 6516 nets touched, wires of 0 destroyed here, 6586 nets without wires

The router stopped twice on a pin without access (DRT-1231), both scan
enable pins of flops (``u_coalescer.base_carry[25]``, in iteration 0, and
``u_l1_return.in_select[118]``, in iteration 2); the stage destroyed each
net's wires and routed again in a new session, and the third attempt ran to
its cap (the two stopped attempts cost about half an hour):

.. code-block:: text

   32075 5657 4587 2419 2032 1761 1534 1411 1372 1310 1101 1040 956
   check: 956 routing violations
   timing: 5_eco.slow default setup WNS -110.1 ps TNS -9121.0 ps hold WNS 13.0 ps TNS 0.0 ps
   timing: 5_eco.fast default setup WNS 113.2 ps TNS 0.0 ps hold WNS -1.3 ps TNS -1.3 ps
   check: 5_eco.slow 1612 slew, 0 capacitance, 0 fanout violations

The ECO repaired hold (-78.4 to +13.0 ps at SS, -65.5 to -1.3 ps at FF)
but not setup (-112.3 to -110.1 ps, TNS -7.3 to -9.1 ns: the sizing's
-91.2 ps in the edit session was not kept after the reroute, and the hold
cells took setup slack, TNS -0.65 to -4.7 ns there), and it left the route with 956 router violations against the
110 it started from, as R20's did (771 to 1,294): the router's iteration 0
stood at 32,075, close to a full route's, and twelve iterations do not
bring it back.

The top's final stage, GDS and sign-off run under make
------------------------------------------------------

``make top-final THREADS=12`` (commit 041caa7, whose clock report target
runs every corner before it fails) read the ECO's database:

.. code-block:: text

   cells: final 265695 instances, 8849 flops, 283 clock gates, 30537 buffers, 5811 inverters, 8 macros, 10480 SLVT
   macros: 48 edge blocks removed
   timing: final slow setup WNS -111.9 ps TNS -11921.0 ps hold WNS 13.0 ps TNS 0.0 ps
   timing: final fast setup WNS 83.2 ps TNS 0.0 ps hold WNS -1.3 ps TNS -5.0 ps
   stream: wrote /work/main/build/geyser_vfu/6_final.gds.new with 215 cells
   clock: 6_final slow, clk: 8668 flops from 844.8 to 988.3 ps, mean 909.7 ps, skew 143.5 ps
   clock: 6_final slow, worst slew 129.5 ps at u_coalescer.g_set[0].u_set.line[187]$_DFF_P_/CLK over 9140 clock pins
   clock: geyser_vfu 6_final missed a limit at: slow fast typ

It is the first final layout of the top that make built from its floorplan
(with R18's slice). The project's checks on it:

- ``make final-check``: every check of the top passes (macros, pins,
  keep-outs, every flop a scan flop, the scan chains, the channels); the
  slice's utilization (56.2% against 48% and its 4%) fails as before.
- ``make scan-sim-top``: the first scan-shift simulation of a final top
  netlist that make built passes: 40 chains (the slices' 32 chains of
  1,433 flops through the top's scan ports, the top's seven core-clock
  chains of 1,238 or 1,239 flops and its ring-clock chain of 181) hold all
  54,705 flops (built in 877 s). It passed on the route without the ECO
  and on R21's trial Y too. ``make scan-sim-slice`` passes on R18's final
  slice and ``make scan-sim-broken`` catches its cut chain, so the
  ``scan-sim`` row of ``signoff/pending`` is removed.
- ``make flat-timing`` (both final netlists, eight copies of the slice's,
  each mode and corner in a session of its own) fails five of six sessions:
  functional setup -146.2 ps at the slow corner, into the slices (from the
  L1 return's slot registers to slice 0's beat input gate), -27.4 ps out of
  them and -73.4 ps inside a slice; hold -10.6 ps at the fast corner, out
  of the slices, -4.1 ps at the typical one. The shift mode passes at the
  slow corner and misses hold by 10.6 ps at the fast one.
- ``make rc-check-top``: the fitted RC puts 39.1% of 17,620 routed nets
  within 10% of extracted capacitance (22.3% with the platform's), against
  90%; its bad case is rejected.
- ``make grt-check-top``: -50.1 ps at global route against -111.9 ps
  extracted, 61.8 ps apart (limit 30 ps; R19: 92.9 ps), and 183 endpoints
  that met 15 ps at global route fail extracted; both bad cases rejected.
- ``make ir-sum`` on this layout, with its sign-off run's power: passes at 2.31% on
  VDD and 2.11% on VSS (top 1.76% and 1.60%, slice in place 0.55% and
  0.51%), both bad cases rejected (below).

``make top-signoff THREADS=11``, which read ``signoff/pending`` with the
``tool:`` row for IR drop (below) but before the other rows were rewritten
from it, took 3,322 s:

.. code-block:: text

   SIGNOFF FAIL geyser_vfu (not signed off): 21 passed; failed: drc; open: routing, ir, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

- Slack: setup -110.1 ps on 190 of 23,757 endpoints (9.12 ns), worst from
  ``u_l1_return.in_select[22]`` into slice 0's ``beat_valid``; hold passes
  at SS and TT and misses by 1.3 ps at FF on one endpoint (slice 0's
  ``addr_line[99]`` into the coalescer).
- Electrical: slew over 200 ps on 1,612 pins at SS (216 at TT, 175 at FF),
  worst 379 ps.
- Clocks: port skew 73.8 ps at SS (64 of 2,874 port registers over 50 ps),
  clock pin slew 122.1 ps at TT (32 pins over 60 ps).
- LVS: 97 shorts. Routing: 29 of 33 items fail, 964 markers and 330
  shorts, no open net; most lie at the slices' west edges (x = 19 to 20 um)
  and at the strap pair where the channels meet the west strip (x = 26 to
  28 um), where R21's narrow stacks had cleared the route.
- DRC fails, a new row in ``signoff/pending``: ten rules broken in the 456
  windows that the deck ran (M4 spacing at 52 places and 8 bends, M5 and
  M6 spacing, V4 to V6 spacing, one M7 bend), at the same places.
- IR: 3.94% and 3.45%, the ``tool:`` row below. Levels: the slice's run
  is OPEN.

The run wrote the top's figures to ``runs/signoff.csv`` in place of trial
Y's.

The sign-off run of the same route without the ECO (the worktree above,
three threads, 9,842 s) ended FAIL on DRC alone (three rules: M4 spacing at
six places, at x = 19 um and 319 um, and two M7 bends), with setup -112.3
ps on 235 endpoints, hold -78.4 ps at SS and -65.5 ps at FF, 15 shorts in
LVS, the same IR drop, and its routing check failing 18 of 22 items at the
slices' west edges and under the east strip's middle strap pair. So the
ECO trades 82 more shorts, 846 more router markers and seven more broken
DRC rules for hold.

Where the top's IR drop comes from
----------------------------------

R21's sign-off run of trial Y read 3.94% on VDD, worst at the slices, and
both sign-off runs of this run (above) read the same: 27.6 mV on VDD and
24.1 mV on VSS at ``u_slice_3``. The voltage file (``ir/VDD.voltage.csv``)
gives one node a slice, and all eight lie at x = 165.816 um, the middle of
the slices' M6 pin shapes (1.08 to 290.52 um inside a slice that starts at
20.016 um), within 0.5 mV of each other. Sign-off loads each slice with its
own run's power (42.4 mW) on the slice instance, and PSM ties a macro's
current to the middle of each pin shape, as the project's IR script already
noted; so each slice's current enters the top's grid at that one column
instead of through the 351 via arrays along its thirteen straps. The top's
own cells read their worst, 15.3 mV, at the clock buffers in the channel at
x = 169 to 171 um, on the same column.

Sign-off's own script for the top's VDD (``ir/VDD.tcl`` of this route's
sign-off run, copied to a scratch folder) was run again with one change:
the slice's VDD pin given, as a second pin, the 351 places where the top's
M6-to-M7 vias land on it, so that the current enters there. The same for
VSS:

.. code-block:: text

   EXPERIMENT: 351 via landings added to the slice's VDD pin
   Worstcase IR drop: 1.25e-02 V
   Percentage drop  : 1.79 %
   (VSS) Worstcase IR drop: 1.16e-02 V, Percentage drop: 1.66 %

With the slices' current where it enters, the top's grid drops 1.79% and
1.66%, within its 2%. The worst is the east strip's west end (x = 313.4 um,
y = 284.3 um), the first cells east of slice 4, whose rails reach a stack
only 5 um to the east (the pair at 318.0 to 319.4 um; the pair at 307.2 to
308.6 um lies over the slice, where there are no rails).

The project's script (``make ir-sum``), which loads the slices so, read
more than sign-off at the same places: 28.7 against 12.6 mV at that east
strip cell on trial Y, and 11.3 against 3.33 mV on the slice alone, with the
same instance powers. Sign-off's slice script, run with the typical
Liberty, the functional SDC and the slice's SPEF read after the database
and nothing else changed (42.4 mW in both), reads 11.3 mV; as it stands,
3.33 mV. PSM thus reads about three times the drop in a session that has
read the timing data; the cause was not found. Setting the layers'
resistance per square in the project's script changed nothing (11.30 mV).
The script now, when given a sign-off run's ``power/instances.tsv``, reads
the database alone as sign-off's script does, sets the layers' resistance
per square from the platform's figures, takes each instance's power from
the report and adds the specification's macro power to the report's, as
sign-off does (commits 2f6ab6f and 06dab8d). The sum also judges each
level against its share (2% and 1%). On this route's final layout (no ECO)
with its sign-off run's power and the slice's:

.. code-block:: text

   ir: vfu_slice VDD fed over its pins: worst drop 3.33 mV, 0.476% of 0.70 V
   ir: slices take their VDD current at 351 vias each
   ir-sum: supply 0.700 V, slice 42.40 mW each, top 360.00 mW with its slices
   ir-sum: VDD         3.33 mV  0.476%        3.84 mV  0.549%       12.20 mV  1.743%            1.39 mV  2.291% pass
   ir-sum: VSS         3.29 mV  0.470%        3.57 mV  0.510%       11.20 mV  1.600%            0.98 mV  2.110% pass
   ir-sum: PASS, both rails within 3.0% of the supply, and each level within its share
   ir-sum: VDD  vfu_slice at 86.571%, over its share of 1.0%        (bad case, rejected)

The slice alone reads sign-off's own figure (3.33 mV). The top reads 12.20
mV against the 12.5 mV of sign-off's script with the via landings, since
the script gives M8 and M9 the extraction rules' resistance (0.336 and
0.356 ohm a square at their width) where sign-off takes 0.401.

So the sign-off run's 3.94% comes from the way it loads a hardened block,
which the command does not let a configuration change; ``geyser_vfu:ir``
is now a ``tool:`` row, and ``make ir-sum`` stands in for it. The abstract
could give the slices' supply pins as the via landings alone, so that
sign-off's loading falls where the current enters; that was not done.

Not done in this run
--------------------

- ``make signoff`` was not run end to end; its steps ran one by one on this
  build: the slice's and the top's sign-off runs, the top's final stage and
  clock report, ``final-check``, ``scan-sim-slice``, ``scan-sim-broken``,
  ``scan-sim-top``, ``flat-timing``, ``ir-sum``, ``rc-check-top`` and
  ``grt-check-top``. ``flat-timing-bad``, ``rc-check-slice``,
  ``grt-check-slice`` and the slice's final clock report (its layout is
  R18's) were not run again.
- The ECO's loss of routing quality (110 to 956 router violations) was not
  worked on; nor the DRT-1231 stops, which cost two attempts.
- The markers at the slices' west edges and under the east strip's middle
  strap pair were sorted but not fixed.
- The slice is unchanged (R18); its setup, clock and slew misses stand.
- Why PSM reads about three times the drop in a session that has read the
  timing data was not found.

The next work, from what this run showed:

- An ECO that keeps the route: fewer touched nets (a Vt swap keeps its
  footprint and pins, and 447 of R20's 1,607 resized cells were swaps),
  and the stops on scan enable pins without access.
- The east strip: a strap pair at its west end, where the top's grid
  drops most and whose rows reach a stack only to the east, and room for
  M3 under the middle pair, which holds 38 of the route's 110 markers.
- The slices' west edge pins (45 of the 110 markers, M2 to M4).
- Hold from the slices, whose lead routing moved from 436-458 ps to
  468-532 ps, and setup into slice 0 from the L1 return.
- A slew margin for the global route stage's repair (1,612 pins over 200
  ps at SS).
