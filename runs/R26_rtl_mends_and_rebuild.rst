R26: three RTL mends, one detailed-route gate, and both levels rebuilt to global route
=====================================================================================

The machine was replaced before R26, and its build folder was empty. R26
mended three defects of the top's RTL, each with a bench test that fails
before the mend, set one gate of -70 ps at both levels for the start of
detailed routing, and ran make from synthesis on the working tree of
commit 01dd777: the slice to its final stage, views and sign-off run, and
the top from synthesis to global route, where the new gate stopped it.
Thread counts: make eight, the slice's sign-off run six, the bench and
function runs three and four, the scratch sessions two to four.

The RTL mends
-------------

- Ring node (``vfu_ring_node``): a packet's fate was decided one edge after
  its byte 0 was sampled, against ``sending``, which falls at the edge that
  loads the reply's byte 5. A packet sampled during the reply's last two
  bytes was forwarded right behind the reply, or taken and replied to, and
  a reply could start right behind a forwarded packet. The node now
  records whether ``ring_out`` held a reply byte when each byte was
  sampled, drops a packet on that record, and starts a reply only after an
  idle output cycle. Test: the ``ring`` run's framing sweep and an
  idle-cycle check on ``ring_out`` in every run.
- Credit logic at M = 2 (``vfu_credit``): a data credit was granted only
  while its beat would wait at most one cycle at the merge, so at most two
  credits were out, and an L1 that uses each credit later than the earliest
  edge slowed the vec4 FP32 stream. The merge test now allows a wait of two
  cycles and counts the edge that the L1 takes to see a credit, so three
  data credits can be out. Test: the ``workload`` run streams at
  credit-to-beat delays of one, two and three edges and prints the worst.
- Ring crossing (``vfu_ring_crossing``): the core reset cleared
  ``read_hold`` and the acknowledge while the ring side could still capture
  the data behind an acknowledge that it had already synchronised. Both
  now stay through a core reset, and the acknowledge falls with the
  request or the ring reset. Test: ring reads across a core reset in the
  ``reset_sweep`` run, with a check of every read reply in every run.

The bench holds twelve runs, the most that the design check accepts
(``bench/runs: 13 runs (at most 12)``), so each test went into a run that
was there. Before and after, on the bench alone:

.. code-block:: text

   ring, unmended node:        ERROR ring edge 3031: ring_out_valid high for 7 cycles, with no idle cycle between two packets
                               ERROR ring edge 3604: a packet sampled during a reply was forwarded (reply byte 0 at ring edge 3600)
                               BENCH FAIL (18 errors)
   workload, unmended credit:  workload: 240 vec4 FP32 fetches at L1 latency 20, credit used at edge n + 2, 20.00 cycles per fetch
                               workload: 240 vec4 FP32 fetches at L1 latency 20, credit used at edge n + 3, 24.00 cycles per fetch
                               BENCH FAIL (2 errors)
   reset_sweep, unmended crossing:
                               ERROR cycle 57431: read of register 0 replied 00000000 during a core reset, expected abcdef40 from before it
                               BENCH FAIL (10 errors)

The ring run with the unmended node was run on a Verilator build of the
bench with the sign-off command's options, the other two in ``signoff
run``. On the merged tree every run passes:

.. code-block:: text

   workload: 240 vec4 FP32 fetches at L1 latency 20, credit used at edge n + 1, 16.00 cycles per fetch
   workload: 240 vec4 FP32 fetches at L1 latency 20, credit used at edge n + 2, 16.00 cycles per fetch
   workload: 240 vec4 FP32 fetches at L1 latency 20, credit used at edge n + 3, 16.00 cycles per fetch
   figures: bench_vec4_cycles=16 bench_merge_width=2 bench_return_latency=11 bench_workload_start_ns=402.5 bench_workload_end_ns=12097
   PASS  bench        16 of 16 items passed, 326 s

.. list-table:: vec4 FP32 fetch, cycles a fetch, by the edge at which the L1 uses a credit granted at edge n
   :header-rows: 1

   * - merge width
     - RTL
     - n + 1
     - n + 2
     - n + 3
     - n + 4
     - n + 9
   * - 2
     - before
     - 16
     - 20
     - 24
     - 28
     - 48
   * - 2
     - after
     - 16
     - 16
     - 16
     - 18.67
     - 32.00
   * - 4
     - before and after
     - 8
     - 8
     - 8
     - 8
     - 8

The n + 4 and n + 9 columns and the M = 4 row come from local copies of the
bench and the package, which are not committed. The workload's worst
return latency, last beat to first writeback, is now 11 cycles (R13: 9),
at the bound: a last beat that waits two cycles at the merge books the
port from its third cycle. ``signoff run --only
lock,design,bench,mutants,coverage`` on the merged tree passed, lines
99.77% and branches 99.47%, with 30 of 30 mutants caught and one survivor
in control logic, the known ``'~table_full' stuck at 1`` in the front end;
no mutant was drawn in the new lines. ``tests/xcheck`` passed. ``make
model`` passed at both merge widths; the liveness proof at M = 2 did not
end within 300 s at 8 tags and was run at 4 tags and a cap of 4.

The slice from an empty folder
------------------------------

``make slice-final slice-abstract THREADS=8`` took the slice from
synthesis to its final stage in about 80 minutes (global route 757 s,
detailed route 1,539 s, ECO 942 s). Its inputs are those of R24, and
every figure equals R24's:

.. code-block:: text

   cells: synth 30994 instances, 5732 flops, 191 clock gates, 1888 buffers, 4020 inverters, 6 macros, 0 SLVT
   timing: place WNS 60.1 ps TNS 0.0 ps
   timing: cts slow setup WNS -30.2 ps TNS -395.3 ps hold WNS 10.0 ps TNS 0.0 ps
   timing: global_route WNS -63.9 ps against a margin of 15 ps
   timing: 5_eco.slow default setup WNS -78.5 ps TNS -382.3 ps hold WNS 21.8 ps TNS 0.0 ps
   cells: final 87621 instances, 5732 flops, 191 clock gates, 10832 buffers, 4108 inverters, 6 macros, 2020 SLVT
   clock: 6_final slow, clk: 5732 flops from 399.2 to 584.8 ps, mean 498.7 ps, skew 185.6 ps

The final clock report missed its limits at every corner, as before, and
``make slice-abstract`` wrote the four views after it. ``make
slice-signoff THREADS=6``:

.. code-block:: text

   SIGNOFF OPEN vfu_slice (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup -78.5 ps and hold +1.0 ps, as in R18; ``runs/signoff.csv``
came out unchanged. The slice's own checks read as in R24 and R25: ``make
rc-check-slice`` 47.6% of nets within 10% (fails against 90%, and rejects
its bad case), ``make grt-check-slice`` -63.9 ps at global route and -78.5
ps extracted with one endpoint that met 15 ps failing extracted (fails,
and rejects its bad cases), and ``make scan-sim-slice`` passes (5,732
flops in the chains, 191 clock gates).

The top from synthesis to global route
--------------------------------------

``make top-final THREADS=8``, started once the mends were merged, stopped
at the gate after the global route stage's repair:

.. code-block:: text

   cells: synth 41982 instances, 8851 flops, 283 clock gates, 2784 buffers, 5717 inverters, 8 macros, 0 SLVT
   timing: place WNS -42.4 ps TNS -632.1 ps
   clock: clk flops from 891.0 to 971.3 ps after 89 trim buffers
   clock: 0 delay buffers ahead of the top's own tree, mean flop arrival 928.2 ps
   timing: cts slow setup WNS -267.9 ps TNS -21807.3 ps hold WNS 9.8 ps TNS 0.0 ps
   timing: global_route_first slow setup WNS -215.4 ps TNS -8215.7 ps hold WNS -8.5 ps TNS -61.4 ps
   timing: global_route slow setup WNS -172.1 ps TNS -10562.9 ps hold WNS 10.0 ps TNS 0.0 ps
   timing: global_route fast setup WNS 118.2 ps TNS 0.0 ps hold WNS -7.6 ps TNS -23.9 ps
   Error: global_route.tcl, 58 timing: setup -172.1 ps, hold -7.6 ps at global route, past the 70 ps that detailed routing may start from

The stage saved ``5_global_route_failed.odb`` and its congestion picture
(no overflow). The tree is 50 ps deeper than R24's (mean flop arrival
928.2 against 878.3 ps), the slices lead by 436.4 to 458.8 ps, and 9,354
hold cells were added after it (R24: 10,445).

.. list-table:: The top, slow corner (R24 on commit 256186d, R26 on 01dd777)
   :header-rows: 1

   * - stage
     - R24
     - R26
   * - synthesis, instances and flops
     - 41,884 and 8,849
     - 41,982 and 8,851
   * - placement, WNS / TNS
     - -65.4 ps / -0.44 ns
     - -42.4 ps / -0.63 ns
   * - tree, mean flop arrival
     - 878.3 ps
     - 928.2 ps
   * - clock tree stage, WNS / TNS
     - -99.7 ps / -4.9 ns
     - -267.9 ps / -21.8 ns
   * - global route, first timing
     - -68.1 ps / -2.9 ns
     - -215.4 ps / -8.2 ns
   * - global route, after repair
     - -50.1 ps / -0.71 ns
     - -172.1 ps / -10.6 ns

Where the top misses at global route
------------------------------------

A scratch session read the 211 failing endpoints of
``5_global_route_failed.odb`` on its global route parasitics, grouped by
start and end:

.. code-block:: text

   endpoints  worst (ps)  start -> end
       2       -172.2     u_reset.u_core_sync.q -> u_coalescer.g_set[*].u_set.u_line_gate (clock gate enable)
      33       -138.7     l1rsp_valid -> u_l1_return.in_select[*]
      95       -124.7     l1rsp_tag[*] -> u_l1_return.in_select[*]
       1        -91.8     u_reset.u_core_sync.q -> l1req_valid
       1        -81.9     u_reset.u_core_sync.q -> l1rsp_credit
      55   -70.1 to -12.9 u_reset.u_core_sync.q -> u_credit registers
       1        -62.9     u_reset.u_core_sync.q -> u_writeback.u_output_gate (clock gate enable)
       1        -43.5     op_valid -> u_front_end.u_operand_gate (clock gate enable)
      11   -40.4 and -32.2 u_coalescer heads -> base_carry, base_line
       3        -20.8     u_coalescer.base_line -> match_held
       6        -10.9     l1rsp_data[*] -> u_l1_return.beat_data[*]

Two causes cover nearly all of them, and both come from the tree's depth:

- The core reset synchroniser's output flop sits on the register tree,
  which runs behind twelve delay buffers (about 280 ps) added to balance
  it against the gated branches, and is clocked at 940 ps. The coalescer's
  line gates, each of which clocks over a thousand flops (R25), are
  clocked at 382 ps. At the clock tree stage the synchroniser's output
  switched at 1,009 ps and reached a line gate's enable through 650 ps of
  buffered wire and logic, at 1,593 ps, against a required time of 1,325
  ps. The credit registers and the reset-gated outputs ``l1req_valid`` and
  ``l1rsp_credit`` hang on the same net.
- The L1 return inputs carry hold cells: the path from ``l1rsp_valid`` to
  ``in_select[94]`` holds an ``HB4xp67`` of 142 ps and a ``BUFx2`` of 59
  ps, added for hold, whose deficit on port paths grows with the 5%
  derates on a deeper tree (R25).

A scratch session then moved the synchroniser's output flop, on a copy of
the clock tree stage's database, to a tree net that clocks it at 568.8 ps
instead of 940.3 ps, to see what lies behind it (a timing probe only, on
placement parasitics, not a candidate change). The line gate's enable then
still missed by 246.5 ps, on a path from slice 4's ``addr_valid`` (clocked
at 485 ps, out 669 ps later) through the coalescer's enable logic, and
hold on the reset's short branches fell to -249.3 ps. The line gates' own
early clock, about 550 ps ahead of the mean flop arrival, is therefore the
cause that both paths share, and neither an early reset nor the register
for the line gate's reset that trial R of R25 tried would clear it; the
gates' subtrees need to be shallower. No change was made to the flow or
the RTL for it in R26.

Weaknesses of the mends
-----------------------

- Ring node: a reply now needs one idle output cycle and no packet at the
  input, so under forwarded packets one idle cycle apart it waits for a
  longer gap; that traffic breaks the master's one-access rule. A packet
  whose byte 0 is sampled at the edge that loads the reply's byte 0 is
  dropped, which the interface leaves open, and the bench accepts either
  outcome before the reply.
- Ring crossing: ``read_hold`` and the acknowledge have no core reset.
  The acknowledge is cleared by the ring reset or a low request, and
  ``read_hold`` is unknown in a four-state simulation until the first ring
  read (``tests/xcheck`` still passes, since no control output depends on
  it). Only the long-reset case of the new test fails on the unmended RTL;
  with the minimum 8-cycle reset the old crossing's zero replies arrive
  after the reset ends, where they look like a read performed after it.
- Credit logic: the stray-beat term was found and is checked only by the
  bench (the model has no stray beats); a fill credit has no merge test, so
  one more credit can be out while a fill is in flight; the bench's
  hold-and-burst runs use the earliest credit-to-beat delay, and later
  delays in bursts are covered only by the model; the liveness proof at M
  = 2 ran at 4 tags. The workload's return latency is now at its 11-cycle
  bound.
- No mutant was drawn in the new lines of any of the three modules.

What was not run
----------------

The top's detailed route, ECO, final stage and sign-off run, and every
project check that needs the top's final layout (flat timing, the top's
scan simulation, its IR sum, its RC and global route comparisons, the
final floorplan check), did not run, because the flow stops at the gate.
The top's sign-off figures in ``signoff/pending`` and ``runs/signoff.csv``
are therefore still R25's, on the RTL before the mends (commit 0baccdc).
The sign-off command's crossing check has not seen the new crossing.
