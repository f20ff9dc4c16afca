R28: the top's detailed route and ECO on the mended RTL
=======================================================

R27 left the top at global route on the mended RTL, within the -70 ps
gate (-61.5 ps setup, -41.7 ps hold at FF, commit ``9cf6d2f``), with its
detailed route started and stopped by the end of the session. The machine
kept its build folder. R28 ran make on from there: ``make top-final
THREADS=12`` in the working tree of commit ``b667c18`` (the route) and
``8394299`` (the ECO and what follows), which ran the top's detailed route
and its ECO; the slice's stages ran beside it with eight threads (its ECO)
and three (its GDS, clock report, sign-off run and checks). The machine
was replaced while the top's ECO was rerouting, and its build folder and
logs went with it, so that the top has no ECO result, final layout or
sign-off run on the mended RTL. The figures below were read from the logs
and reports before then.

The ECO keeps the better of its result and the route
----------------------------------------------------

On R22's route the top's ECO met hold but left 956 router violations
against the route's 110, and on R24's route it ended at -411.7 ps of
setup (R23, R25); both went to the final stage. Commit ``8394299`` makes
the ECO stage compare, on a fresh extraction of each, the least of setup
and hold slack over both corners and the router's violation count of the
routed database and of its own result, and keep the routed database as
``5_eco.odb`` where the ECO's result is worse (that result is kept beside
it as ``5_eco_rejected.odb``). Each corner's timing session writes its
worst setup and hold slack to a report that the stage reads; the stage
first checks that it refuses a malformed one
(``tests/cases/eco_slack_unparsed``):

.. code-block:: text

   check: bad slack report refused, check: unexpected slack report .../tests/cases/eco_slack_unparsed/slow.slack: setup -78.5 hold

The script is an input of the slice's ECO too, so make ran the slice's ECO
again on its unchanged route (eight threads, 1,769 s). It kept its result
and wrote a database byte-identical to the one before, so the slice's
final stage and views were not run again:

.. code-block:: text

   timing: least slack -93.4 ps and 0 routing violations after the route, -78.5 ps and 0 after the ECO

The slice
---------

The slice's final layout is R27's, with R18's figures. Its GDS was streamed again (the stream
script's date was new in this checkout), and its checks ran on it with
three threads:

.. code-block:: text

   SIGNOFF OPEN vfu_slice (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup -78.5 ps on 11 of 12,857 endpoints, hold +1.0 ps, 858 pins over the
slew limit at SS, port skew 58.5 ps and clock pin slew 91.0 ps at TT: the
figures of R18. The bench figures that the slice's run reads through the
top's bench now follow the mended RTL (return latency 11 cycles, workload
end 12,097 ns), and its power from that workload is 43.13 mW (42.39 mW
before); ``runs/signoff.csv`` holds them. The slice's clock report fails on
its known misses (skew 185.6 ps, insertion 584.8 ps, clock pin slew 100.4
ps, two SRAM clock leads outside 60 to 100 ps at SS), the RC check on 47.6%
of nets within 10%, and the global-route check on one endpoint that met 15
ps at global route and fails extracted, as recorded in
``signoff/pending``. The scan-shift simulation of the slice and its broken
chain case pass.

The top's detailed route
------------------------

The detailed route (twelve threads, 7,818 s) ran its twenty iterations
and ended at 263 router violations (R22 on the RTL before the mends: 110);
antenna repair does not run on a route that the router did not finish:

.. code-block:: text

   check: 263 routing violations
   timing: route default setup WNS -61.5 ps TNS -1988.9 ps hold WNS -0.8 ps TNS -0.8 ps
   stage: wrote .../geyser_vfu/5_route.odb after 7818 s

The markers lie at the slices' west edges: 194 at x = 0 to 20 um and 59
at x = 20 to 40 um, in bands at y = 170, 410 to 420, 480 to 500 and 560
um, 96 shorts, 74 end-of-line keep-outs and 47 spacing, 86 on M3 and 80 on
M4; ten lie in the east strip (x = 260 and 315 um).

The route stage's own timing uses the global router's parasitics. The
ECO's extraction of the routed database reads much worse:

.. code-block:: text

   timing: 5_route.slow default setup WNS -233.1 ps TNS -50192.1 ps hold WNS -117.3 ps TNS -35383.7 ps
   check: 5_route.slow 2554 slew, 4 capacitance, 0 fanout violations
   timing: 5_route.fast default setup WNS 117.9 ps TNS 0.0 ps hold WNS -86.4 ps TNS -92322.1 ps

The worst setup path, the coalescer's ``heads[3]`` to ``base_line[21]``,
is launched at 959.4 ps and captured at 793.6 ps (after the 5% derates;
56.4 ps of reconvergence credit), so the capture flop's branch, which
holds two of the tree stage's trim buffers, is now about 110 ps early
against the launch. The worst hold paths run out of the slices (slices 7
and 0, -86.4 ps at FF) and from the coalescer's ``base_upper`` to its
lines; the slices' clock pins lead the top's flops by more after routing,
as on R22's route. The worst slew is 951 ps at a coalescer line register's
D pin, and the worst capacitance a hold cell driving 46.7 fF against 23.0.

The top's ECO
-------------

The ECO's edit session, on the extraction above, ran its steps in the
order of the script:

.. list-table::
   :header-rows: 1

   * - step
     - slow setup
     - slow hold
     - fast hold
   * - extracted route
     - -233.1 ps
     - -117.3 ps (TNS -35.4 ns)
     - -86.4 ps (TNS -92.3 ns)
   * - 33 clock buffers ahead of the slices' clock pins
     - 
     - -74.1 ps (TNS -0.86 ns)
     - 
   * - setup repair by sizing and Vt swap
     - -206.6 ps
     - 
     - 
   * - 159 clock buffers ahead of 101 endpoints' clock pins
     - -181.3 ps
     - 
     - 
   * - hold repair
     - 
     - +2.9 ps
     - -4.6 ps

In all it added 1,637 cells, resized 1,175 and swapped 994 in place, and
touched 5,424 nets, the wires of 3,787 of which it destroyed. Its
incremental global route sent 248 nets over twice their pins' half
perimeter, the longest 429.8 um of guides for pins 173 um apart, at x =
26 to 55 um (the west strip and the slices' west edges, as in R24).

The router stopped twice before its first iteration on a pin without
access (DRT-1231: the scan enable pins of the coalescer's
``g_set[0].u_set.line[25]`` and of the L1 request's
``g_entry[2].entry_line[4]``); as the script provides, each stop destroyed
that net's wires and a new session routed again. The third attempt's
iterations left 42,617, 10,406, 8,774, 5,691, 5,083, 4,602, 4,314, 4,051,
3,937, 3,848 and 3,765 violations (iterations 0 to 10), about ten minutes
an iteration at twelve threads, and was in its twelfth iteration when the
machine was replaced. With thousands of violations against the route's
263, the stage's comparison would have kept the routed database.

What R28 shows
--------------

- The route stage's timing, on the global router's parasitics, reads
  -61.5 ps; the extraction of the same wires reads -233.1 ps of setup and
  -117.3 ps of hold at SS, 171.6 ps apart. Most of the difference is in
  the clock: the capture branches that the tree stage trimmed are early
  against their launch after routing, and the slices' clock pins lead the
  top's flops by more than at global route.
- In its edit session the ECO reached -181.3 ps of setup before hold
  repair, and hold at SS and within 5 ps at FF after it (the setup
  figure after hold repair was not read), but its reroute of the 5,424 nets that
  they touch does not converge: after eleven iterations it stood at
  fourteen times the route's violations. The ECO's reroute, not its edits,
  is what keeps the top from a final layout that is better than its
  route.
- The ECO's comparison of its result with the route's was run on the
  slice (kept its result); on the top it did not reach its end.

