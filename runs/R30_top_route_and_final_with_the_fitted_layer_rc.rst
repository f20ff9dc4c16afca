R30: the top routed to GDS on the mended RTL with the fitted layer RC
=====================================================================

R29 left the top's global route with the layer RC fitted to the slice's
extraction at -82.5 ps of setup and -43.8 ps of hold, past the -70 ps
gate, and the top's ECO had not converged on R28's route. The machine
kept R29's build folder. R30 ran make in the working tree of commit
``70cee84`` with twelve threads for the top (eleven for its sign-off
run), from its floorplan, with the slice's final views and databases held
as R29 built them (``make -o``, see below); the project's checks ran with
three threads beside the sign-off run, and flat timing and the IR sum with
eight after it.

What changed
------------

The global route stage's worst paths on R29's database were read from
its report (``global_route.paths.rpt``). The worst, -82.5 ps, runs from the
coalescer's ``g_set[1].u_set.heads[5]`` through about 300 ps of buffered
wire (twelve repeaters, 1,093 to 1,389 ps) and eleven gates into
``base_carry[22]``; the gates are already SLVT. The capture flop's clock
arrives at 959.8 ps and the launch flop's at 1,020.2 ps, and the 5%
derates on the two branches below their common point (clkbuf_2_0_1,
about 710 ps down the tree) cost the rest, less 79.6 ps of reconvergence
credit. The next four paths (-78.2 to -67.9 ps) are the same cone into
``base_carry``, ``base_line`` and ``match_held``. The core clock's flops
arrive from 875 to 1,047 ps at global route (mean 951.5 ps over 9,494 clock
pins, gates included), against the tree stage's trim to 973.8 to 1,056.7
ps. R30 tried no change to the flow for these paths. A post-route ECO of
Vt swaps alone, which would keep every wire, was considered and not
written: the worst paths' gates are already SLVT, and the flow bars RVT
cells, so that such an ECO could neither speed these paths nor slow the
hold paths.

Commit ``70cee84`` therefore changes the top's plan alone:

- ``route(start_slack)`` 90 ps for the top (70 ps in the stages' set-up,
  which the slice keeps), so that detailed routing starts from R29's
  global route;
- ``plan(eco) 0``: the flow makefile copies the routed database to
  ``5_eco.odb`` for a level whose plan sets it, and the final stage reads
  that. On R28's route the ECO's reroute of the top stood at 3,765
  violations after eleven iterations, about 2.5 h into the stage. The
  slice's rules, and so its stages, are unchanged.

Since the plan is an input of every stage, make ran the top from its
floorplan.

The slice
---------

The slice's final layout and views are R29's. Its ``5_route.sig`` no
longer matches its ``5_global_route.odb``: R29 rebuilt that database after
the slice had been routed, first at three threads by mistake and then at
eight, after the stage's script had changed (the repairs' new-session
wrapper, which the slice does not use), and the rebuilt database differs
in its bytes from the one that the route read, while its timing reads the
same -63.9 ps. A plain ``make`` would therefore route the slice again and
then rebuild the top from its floorplan. Every make command of R30 held
the slice's route, ECO, final databases, GDS and views with ``-o``. A
make from an empty folder rebuilds both levels from the committed files.

The slice's checks that R29 had not run ran on its final layout (three
threads):

.. code-block:: text

   rc: stock RC puts 2382 of 7143 nets (33.3%) within 10%, 3809 under and 952 over
   rc: fitted RC puts 3403 of 7143 nets (47.6%) within 10%, 2151 under and 1589 over
   rc: FAIL vfu_slice 47.6% of nets within 10%, target 90%
   rc: bad case rejected
   rc: setup WNS -63.9 ps at global route, -78.5 ps extracted, difference -14.5 ps, limit 30 ps
   rc: 19099 endpoints compared, 1 met 15 ps at global route and fail extracted
   rc: FAIL vfu_slice 1 endpoints fail after meeting the margin
   scan: bad case scan_broken_chain caught, chains 2 fail as expected

These are R23's and R25's figures. The RC check compares the rebuilt
global route database with the final extraction; the global route that
the slice was routed from is no longer on disk.

The top
-------

.. list-table:: The top, slow corner
   :header-rows: 1

   * - stage
     - R30
   * - placement, WNS / TNS
     - -79.3 ps / -1.42 ns (64,809 instances, 6,112 SLVT)
   * - tree
     - flops 973.8 to 1,056.7 ps after 136 trim buffers; slices lead by 449.8 to 458.0 ps
   * - clock tree stage, setup / hold SS / hold FF
     - -165.4 / -114.1 / -75.5 ps
   * - global route, first timing, setup / hold SS
     - -78.8 / -105.6 ps, no overflow
   * - global route after repair, setup / hold SS / hold FF
     - -82.5 / -43.8 / -32.7 ps (TNS -3.49 ns; 81,484 instances, 7,471 SLVT)
   * - detailed route
     - 271 router violations after twenty iterations (6,872 s); -82.5 ps on the global router's parasitics

Every figure through global route repeats R29's; the stage's repair again
stopped on GRT-0183 at net ``_35574_`` and ran a second session with it
kept out. The route's 271 markers are 98 shorts, 84 end-of-line keep-outs,
44 metal spacings, 20 end-of-line spacings, 19 cut spacings and 6 cut
shorts, on M3 (97), M2 (73) and M4 (50) mostly; 190 lie at x < 20 um (the
slices' west edges and the west strip) and 72 at x = 20 to 30 um (the
channels' west ends), as on R28's route (263).

The final stage and GDS
-----------------------

``make top-final`` ran the final stage on the routed database (135 s to
its database) and streamed the GDS (218 cells). On the extraction:

.. code-block:: text

   cells: final 265382 instances, 8851 flops, 643 clock gates, 30410 buffers, 5809 inverters, 8 macros, 19204 SLVT
   timing: final slow setup WNS -258.5 ps TNS -22047.9 ps hold WNS -74.3 ps TNS -15249.5 ps
   timing: final fast setup WNS 144.9 ps TNS 0.0 ps hold WNS -69.6 ps TNS -32375.0 ps

The worst path is the coalescer's ``g_set[0].u_set.heads[4]`` to
``base_line[21]``: four of its gates drive nets of 28.9, 34.6, 16.9 and
18.0 fF, whose slews reach 197 ps, and its launch flop's clock arrives at
1,058.2 ps (late) against the capture flop's 854.9 ps (early), less 62.0
ps of reconvergence credit. The final clock report misses its limits at
every corner, as on earlier layouts of the top:

.. code-block:: text

   clock: 6_final slow, clk: 8667 flops from 961.7 to 1080.9 ps, mean 1018.8 ps, skew 119.2 ps
   clock: skew 119.2 ps is over 100 ps
   clock: insertion 1080.9 ps is over 800 ps
   clock: slew 142.6 ps is over 60 ps
   clock: lead 546.8 ps is outside 470 to 540 ps
   clock: lead 457.3 ps is outside 470 to 540 ps

The slices lead by 457.3 (slice 4) to 546.8 ps (slice 0) at SS.

The sign-off run
----------------

``make top-signoff THREADS=11`` (a first start at 18:50 stopped at once,
since a check's make rewrote the same set-up signature beside it, and was
started again alone) took about 2,520 s:

.. code-block:: text

   SIGNOFF OPEN geyser_vfu (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

- Slack: setup -255.3 ps at SS on 705 of 24,121 endpoints (33.14 ns in
  all), the path above; +37.4 ps at TT, +117.4 ps at FF. Hold -69.4 ps at
  SS (582 endpoints), -64.8 ps at TT, -64.4 ps at FF (1,605), worst slice
  0's ``addr_line[67]`` into the coalescer's ``line[67]``: with no ECO,
  nothing repaired hold on the extracted wires.
- Routing: 267 router violations, 85 shorts, no open net. DRC: 4 rules, 16
  markers, at slices 1 and 5's west edges and beside a VSS strap at x =
  69.6 um. LVS: 18 shorts, one of them VDD and VSS with ``net49094``.
- Clocks: port skew 193.4 ps at SS, worst the core reset synchroniser's
  output register, which the plan clocks early; clock pin slew 127.6 ps
  at TT on 112 of 8,851 pins. Electrical: 1,563 pins over the 200 ps slew
  limit at SS, 320 at FF.
- IR: 4.01% on VDD and 3.50% on VSS at x = 165.8 um (the ``tool:`` row).
- Power 370.1 mW with the slices, router violations 267, wire length
  1.44 m; bench, gate simulation, equivalence, crossings, coverage and
  mutants pass. Levels: the slice's run is OPEN.

The run wrote its figures to ``runs/signoff.csv``.

The project's checks
--------------------

On R30's top and R29's slice, three threads each beside the sign-off
run, and eight for flat timing and the IR sum after it:

- ``make scan-sim-top``: SCAN PASS, 40 chains, 54,707 flops, the test
  enables of all 2,171 clock gates follow ``scan_en``.
- ``make rc-check-top``: 41.0% of 18,359 nets within 10% with the fit
  (23.8% with the kit's RC), FAIL against 90%; the bad case is rejected.
- ``make grt-check-top``: -82.5 ps at global route, -258.5 ps extracted,
  176.0 ps apart, and 182 endpoints that met 15 ps at global route fail
  extracted: FAIL; both bad cases rejected. With the kit's RC, R28's
  route read -61.5 and -233.1 ps (171.6 ps apart): with the fit both
  figures are 21 to 25 ps worse, and the gap stays.
- ``make final-check``: 38 of 39 pass; the slice's utilization, 56.2%
  against 48%, fails as before; the bad case is rejected.
- ``make flat-timing``: all six sessions fail: func slow setup -258.5 ps,
  hold -96.0 ps at SS, -80.7 ps at FF, -85.2 ps at TT, the same hold in
  shift mode; ``make flat-timing-bad`` rejects its case.
- ``make ir-sum``: FAIL. The sum passes (2.791% on VDD, 2.339% on VSS,
  against 3%), but the top alone reads 2.243% on VDD against its 2.0%
  share, where R25's layout read 1.743%. Its cause was not traced. Both
  bad cases are rejected.
- ``make top-clock-final``: misses at every corner (above).

Open after R30
--------------

The top is laid out to GDS on the mended RTL, and both levels have a
sign-off run on it (the slice R29's, the top R30's); neither passes.
What the top needs next, from this run's reports:

- Hold on the extracted wires: 1,605 endpoints at FF, the worst out of
  slice 0 into the coalescer's lines. The flow's only post-route hold
  repair is the ECO, whose reroute on the top left more router violations
  or worse setup each time it ran (R22, R23, R28). An ECO that adds hold cells only where there is free room beside
  their loads and routes only their nets has not been written.
- The coalescer's cone from its set heads to ``base_line`` and
  ``base_carry``: -82.5 ps at global route, -258.5 ps extracted. Its nets
  cross the west strip, where the router's markers also lie.
- The clock tree's depth (about 1,000 ps at SS), which the derates turn
  into up to 100 ps of setup and hold on paths whose branches part near
  the root.
- The router's 271 markers at the slices' west edges and the channels'
  west ends, as in R28.
