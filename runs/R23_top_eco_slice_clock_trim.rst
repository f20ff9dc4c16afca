R23: the top's ECO with each slice's clock trimmed, and its reroute
===================================================================

R23 ran the top's ECO stage again on R22's route (the same routed
database, ``build/geyser_vfu/5_route.odb``), with two changes to the ECO
script (commits bce3b04 and 8b34121): before its setup repair it delays
each slice's clock pin by clock buffers while that raises the least of the
slice's four slacks, and, where the top's plan asks for it, a cell whose
Vt alone is swapped keeps its wires. It then ran the final stage on the
result, and the slice's own checks on R18's final slice, and tried the
top's IR drop in ``signoff run`` again. The slice is R18's throughout.

The machine that held the build folder was replaced while the top's
sign-off run of this layout was going on; that run, and the checks that
were to follow it, did not finish, and the build folder with its logs was
lost. The figures below were copied from the logs while the runs went on.
Thread counts: the ECO eight, the final stage twelve.

Why each slice's clock
----------------------

R22's route left setup misses into the slices and hold misses out of them
at once. Each slice's slacks on that route, extracted, with the slice
timed by its Liberty view, read in scratch sessions outside make (ps):

.. list-table::
   :header-rows: 1

   * - slice
     - setup in (SS)
     - hold in (SS)
     - setup out (SS)
     - hold out (SS)
   * - 0
     - -112.3
     - 114.8
     - 245.3
     - -78.4
   * - 1
     - -88.4
     - 121.4
     - 292.0
     - -43.5
   * - 2
     - -36.6
     - 101.5
     - 291.8
     - -56.6
   * - 3
     - 21.8
     - 89.6
     - 185.1
     - -31.0
   * - 4
     - 65.0
     - 78.6
     - -18.6
     - 5.5
   * - 5
     - 4.9
     - 61.2
     - 267.8
     - -9.2
   * - 6
     - -59.6
     - 74.6
     - 281.0
     - -19.9
   * - 7
     - -79.5
     - 89.7
     - 228.8
     - -47.8

At the fast corner hold into the slices read 15.9 to 50.0 ps and hold out
of them -12.0 to -65.5 ps (1,813 endpoints). Seven slices miss hold on
their outputs with room on their inputs' hold and outputs' setup: their
clocks arrive too early, and a later clock pin moves slack from the
inputs' setup and the outputs' hold into the other two. Slice 4 is the
other way round. The tree stage sets the slices' lead on estimated wires,
and routing moved each by a different amount (R22: 436 to 458 ps at the
tree stage, 468 to 532 ps after routing), so the tree stage cannot do it.

The ECO now inserts one BUFx4 at a time at the location of the buffer that
drives a slice's clock pin, and keeps it while the least of setup in and
out less 15 ps and hold in and out less 10 ps, over both corners, rises by
more than 0.5 ps (at most 12 a slice). It acts only on the masters that
the plan names (``plan(eco_block_clock_masters)``: the top's plan names
``vfu_slice``, the slice's plan none).

The ECO under make
------------------

``make top-eco THREADS=8`` (commit 8b34121) took 5,756 s. Its edits are
deterministic: a trial of the same script outside make gave the same
counts. In the edit session, on the routed database's extracted parasitics
with estimated wires for touched nets:

- 20 clock buffers before the slices: slice 0 five, slice 1 four, slice 2
  three, slice 3 two, slice 4 none, slice 5 one, slice 6 two, slice 7
  three, about 23 ps each at SS. After them (``eco_blocks``): setup -107.2
  ps, the worst now inside the top; hold -31.2 ps at SS and -23.6 ps at
  FF, and the fast corner's hold TNS from -27.2 to -3.1 ns.
- Setup repair by sizing and Vt swap: 603 and 51 cells resized (276 Vt
  swaps); 24 skew buffers before capture flops.
- Hold repair: 1,184 endpoints, 1,110 cells (1,076 of them HB4xp67, 750
  west of x = 30 um).
- The ECO's totals: 1,154 cells added, 307 resized, 234 swapped in place
  (they keep their wires), and 3,035 nets sent back to the router (R22:
  6,516).
- ``eco_repair``: setup -94.9 ps at SS, from the reset synchroniser's
  output to a clock gate's enable on the coalescer's lines (launched at a
  clock of 872 ps); hold -7.3 ps at SS and -5.7 ps at FF, on seven of the
  L1 return's ``in_select`` endpoints that have no setup room for a delay
  cell.

The router stopped twice on a pin without access (DRT-1231), on the same
two pins as in R22 (``u_coalescer.base_carry[25]`` and
``u_l1_return.in_select[118]``, scan enable pins); the stage destroyed
each net's wires and routed again, and the third attempt (51 minutes) ran
to its cap:

.. code-block:: text

   17203 1975 1372 632 466 363 333 318 305 271 215 199 187

It ended at 187 router markers against R22's 956 after its ECO and 110
after the route: 126 at x = 18.5 to 28 um (the slices' west edges and the
channels' west ends), 10 in the east strip and 51 elsewhere; 40 of them
M6 shorts and 22 M7 shorts.

Timed again after the reroute, extracted:

.. code-block:: text

   setup -411.7 ps at SS (TNS -39.0 ns), -20.8 ps at FF
   hold +13.4 ps at SS, +0.1 ps at FF
   1832 slew and 51 capacitance violations at SS

Hold is met, but setup lost 317 ps between the edit session's estimate
(-94.9 ps) and the extracted route. The nets that the router rerouted came
back three to six times longer than the same nets before the ECO, with the
same pins:

.. list-table::
   :header-rows: 1

   * - net
     - before the ECO
     - after its reroute
     - note
   * - ``_19721_``
     - 19.7 fF
     - 77.6 fF
     - pins unchanged, its load resized
   * - ``net35758``
     - 20.1 fF
     - 43.0 fF
     -
   * - ``addr_line[517]``
     - 14.1 fF
     - 90.0 fF
     -
   * - a new hold cell's net (``hold59635``)
     - (new)
     - 61.6 fF
     - pins about 20 um apart

The ECO routes the touched nets by incremental global route with
``-allow_congestion``, around the guides of every other net, and then in
detail; the lengths point at detours in that global route, but where the
nets run was not traced before the build was lost. 50 of the 51
capacitance misses are on new hold cells' nets. The worst setup path runs
from the coalescer's ``heads[8]`` to ``base_line[19]``.

The ECO script now measures each rerouted net's global route against its
pins' half perimeter and lists the longest detours with where their pins
lie (commit d0ae12e), so that the next ECO run shows where they run.

The final stage
---------------

``make top-final THREADS=12`` on the ECO's database (final database, DEF,
netlist, SDC, SPEF, GDS and the clock report):

.. code-block:: text

   setup -411.7 ps at SS (TNS -42.3 ns); hold +13.4 ps at SS, -6.5 ps at FF (TNS -305.6 ps)
   clock (slow): slices lead the top's flops by 397.3 to 474.6 ps, skew 173.5 ps, insertion 1017.9 ps, worst clock pin slew 131.5 ps

The slices' leads now lie below the plan's window of 470 to 540 ps for
seven slices, as the trim intends: the window was set for the tree stage
and is stale once the ECO trims each slice. The picture of this layout was
not saved before the build was lost; ``runs/pictures/geyser_vfu_final.png``
stays R22's.

A mistake in the slice's ECO, found and undone
----------------------------------------------

The first version of the trim (bce3b04) acted on every hardened block
with a clock pin, and the slice's SRAMs are such blocks. Re-signing the
top's stages after an edit of the ECO script also ran the slice's ECO
again, which delayed the descriptor cache's high SRAM clock by two
buffers; that ECO ended with 6 router markers and -303.4 ps of setup at
SS (at ``value[1]``) and -100.0 ps at FF on the beat data input ports,
against -78.5 ps for R17's ECO of the same route. That run also differed
in the router's iteration cap and the thread count, so the share of the
two buffers in that loss is not known. Its results were discarded and
R18's slice was restored from a copy (its final database, GDS and views
the same as the inputs of R22's top). Commit 8b34121 limits the trim to
the masters that the plan names.

The slice's checks on R18's final slice
---------------------------------------

- ``make rc-check-slice``: 47.6% of the routed nets over 20 um within 10%
  of extracted capacitance with the fitted RC, 33.3% with the platform's,
  against 90%; its bad case is rejected.
- ``make grt-check-slice``: -63.9 ps at global route and -78.5 ps
  extracted on the final layout with its ECO, 14.5 ps apart (within 30
  ps); one endpoint that met 15 ps at global route fails extracted
  (``g_convert[3].u_converter.value[1]``, +15.1 to -15.7 ps); the bad
  cases are rejected.
- ``make scan-sim-slice`` passes, and ``make scan-sim-broken`` catches its
  cut chain.
- ``make slice-clock-final`` fails as before: flops spread over 185.6 ps,
  insertion 584.8 ps, clock pin slew 100.4 ps, and SRAM leads of 103.7,
  59.7 and 58.0 ps outside the plan's 60 to 100 ps.

The top's IR drop tried again
-----------------------------

``signoff run --only ir`` (version 1.6d of the command, 762 s) on R22's
final layout read the same 3.944% on VDD and 3.446% on VSS, at
``u_slice_3``, x = 165.816 um: the command still loads each slice's power
at the middle of its pin shapes, and ``geyser_vfu:ir`` stays a ``tool:``
row.

Not done in this run
--------------------

- The top's sign-off run on this layout did not finish (the machine was
  replaced), and ``flat-timing``, ``flat-timing-bad``, ``scan-sim-top``,
  ``final-check``, ``grt-check-top``, ``rc-check-top`` and ``ir-sum`` were
  not run on it. ``signoff/pending`` keeps R22's sign-off figures for DRC,
  LVS, clocks and levels, and takes this run's figures for slack, routing
  and slew.
- Where the rerouted nets run was not traced.
- ``make signoff`` was not run end to end.

The next work, from what this run showed:

- The ECO's reroute: keep the touched nets' global route short (the
  incremental global route's detours in the west strip), hold cells
  stronger than HB4xp67 where their wires may run long, and judge the
  edits on the global route's parasitics before the detailed route.
- The two pins that stop the router (DRT-1231) in every ECO of this route:
  destroy their nets' wires before the first attempt.
- The reset synchroniser's fan-out to the coalescer's line clock gates
  (-94.9 ps in the edit session).
- The plan's lead window, now that the ECO trims each slice.
- The west strip and the slices' west edges (126 of the 187 markers), the
  east strip's strap pair, slew and capacitance, and the slice's setup,
  clocks and slew.
