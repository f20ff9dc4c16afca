R27: the top's clock gates at their leaves, an early reset synchroniser, and hold repair that spares setup paths
================================================================================================================

R26 left the top at -172.1 ps after repair at global route, stopped by the
-70 ps gate, on two causes: the coalescer's line gates were clocked about
550 ps ahead of their flops, so their enables from the reset synchroniser
and the slices' ``addr_valid`` had that much less time, and hold repair
put delay cells on the stems of input and reset nets whose other branches
carry setup-critical paths. R27 changed the tree stage, the hold repair
after the tree and at global route, and the top's plan; the slice's plan
asks for none of it. Trials ran from a worktree with R26's placement (the
top's ``3_place.odb``, which the make runs of R27 rebuilt byte for byte),
at six or eight threads. Two make runs followed, each ``make top-route
THREADS=8`` with the slice's four views held as they were (``make -o``),
since the slice's own chain was rebuilt beside it (below): run 1 on commit
``02b34ba`` and run 2 on commit ``9cf6d2f``. Scratch sessions of two to
four threads read the databases.

What the tree looked like
-------------------------

A scratch session on R26's tree stage listed the gates whose flops arrive
long after the gate's clock pin (slow corner, estimated wires, before the
tree stage's repair):

.. code-block:: text

   u_coalescer.g_set[0].u_set.u_line_gate   1,348 flops  CLK 507.2 ps  flops 893.5..961.6 ps  x 2..141 um  y 90..591 um  ENA slack -462.2 ps
   u_coalescer.g_set[1].u_set.u_line_gate   1,348 flops  CLK 536.9 ps  flops 896.5..969.0 ps                             ENA slack -366.7 ps
   u_front_end.u_operand_gate               1,087 flops  CLK 540.5 ps  flops 896.2..958.1 ps  y 50..650 um                ENA slack  -83.1 ps
   u_writeback.u_output_gate                1,064 flops  CLK 613.7 ps  flops 896.4..968.2 ps  y 15..613 um                ENA slack -241.8 ps
   u_l1_return.u_data_gate                    512 flops  CLK 787.1 ps  flops 923.9..935.3 ps                              ENA slack  +21.4 ps

Each of the first four clocks flops along the whole west strip, so its
branch spans the die's height below one gate.

Changes
-------

- Tree stage, leaf gates (``plan(leaf_gate_depth)``, 200 ps at the top):
  for each gate whose flops arrive on average that much after its clock
  pin, every tree buffer that drives flops below it becomes a copy of the
  gate with the same enable and test enable, sized to the buffer's drive
  (ICGx3, x4, x5 for BUFx4, x8, x12), and the gate becomes a buffer. The
  four gates above became 356 leaf gates (80, 80, 89 and 107).
- Tree stage, early flops (``plan(early_clock_flops)``): named flops are
  held off the tree and clocked from the ungated tree net nearest them
  whose arrival gives a planned lead. The top clocks the core reset
  synchroniser's output register 170 to 230 ps ahead of the mean flop
  arrival (219.5 ps in the run).
- The skew trim now walks through every clock gate master. With the
  synthesised ICGx1 alone, it took the leaf gates' clock pins for flops:
  it reported the flops at 888.4 to 971.3 ps, and a scratch session on the
  same database read them at up to 1,130.5 ps (trial A).
- Hold repair after the tree and at global route
  (``plan(hold_spares_setup)``, 150 ps at the top, ``flow/scripts/hold.tcl``):
  the nets of paths within the stage's setup margin plus 150 ps are held
  while ``repair_timing -hold`` runs. At global route, and after the tree
  as well on commit ``02b34ba`` (run 1), the hold endpoints that this
  leaves are then mended one by one with a cell in front of the pin alone,
  stepped up while setup stays met.
- The clock report judges the slew at every gate's clock pin, and lists
  the planned early flops apart from the spread.

Trials after the tree stage's repair (slow corner)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change on R26
     - mean flop arrival after the tree (ps)
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS slow / fast (ps)
     - worst path
   * - R26
     - none
     - 928.2
     - -267.9
     - -21.8
     - +9.8 / -3.7
     - reset synchroniser to the line gates
   * - A
     - leaf gates
     - 967.5
     - -159.1
     - -25.7
     - +8.9 / +8.8
     - reset synchroniser to the leaf gates, through 218 ps of its own wire buffers
   * - B
     - A, the trim through every gate, reset output 219.5 ps early
     - 929.8
     - -143.4
     - -28.6
     - +8.8 / -14.1
     - reset output to the leaf gates (-129.2 ps) behind two delay cells of 81 and 93 ps that hold repair put on its output; ``op_valid`` to the operand leaf gates (-130.8 ps) behind one of 119 ps
   * - C
     - B, hold repair off nets under 30 ps of setup slack
     - 929.8
     - -143.4
     - -21.9
     - -58.6 / -47.4
     - the same two delay cells on the reset output, whose paths had more than 30 ps when hold repair ran
   * - D
     - B, hold repair off nets under 180 ps
     - 929.8
     - -143.5
     - -7.2
     - -73.9 / -59.1
     - the coalescer's heads to ``base_line`` (-143.5 ps) and ``base_carry`` (-125.1 ps), which R26's global route repair took to about -40 ps

In trial D the reset and gate-enable paths no longer appear among the
worst; the groups after the tree stage's repair were:

.. code-block:: text

   32  -143.5  u_coalescer.g_set[*].u_set.heads[*] -> u_coalescer.base_line[*]
   38  -125.1  u_coalescer.g_set[*].u_set.heads[*] -> u_coalescer.base_carry[*]
   35   -86.5  u_coalescer.base_line[*] -> u_coalescer.match_held[*]
    8   -67.8  u_l1_return.in_select[*] -> u_credit.walk_pointer[*]
   33   -41.0  l1rsp_valid -> u_l1_return.in_select[*]
    1    -6.4  op_valid -> u_front_end.u_operand_gate.u_cell_leaf_32

Most of the hold endpoints that trial D left were scan inputs, whose net
is also the functional output of the flop before them. The endpoint mend
on trial D's database, in a scratch session: 426 endpoints under the 10 ps
margin, 387 mended, 39 without 20 ps of setup slack; hold from -73.9 to
-27.6 ps (slow) and -59.1 to -39.8 ps (fast), setup unchanged (223 s).

Trial D's global route (six threads, hold repair with the nets held, no
endpoint mend): first timing -71.2 ps setup, -73.7 ps hold (slow) and
-49.3 ps (fast); setup repair from -236.5 to -61.3 ps after the stage's
slew repair and legalisation; at the end -61.5 ps setup (TNS -1.10 ns),
hold -93.5 ps (slow) and -89.2 ps (fast), no overflow (4,128 s). The gate
stopped it on hold.

The L1 return's select registers
--------------------------------

``l1rsp_tag`` and ``l1rsp_valid`` to ``u_l1_return.in_select`` miss setup
at the slow corner and hold at the fast corner on the same paths. The
port budgets count from the mean clock arrival of each corner; these
registers, in the east strip, 320 um from the clock port, sit on a branch
with a larger share of wire than the register tree's root, whose 12 delay
buffers are cell delay. At the slow corner they are clocked before the
mean (843.0 ps early arrival against a mean of 896.7 ps), at the fast
corner after it (591.1 ps late arrival against 488.5 ps): the same paths
lose setup and need hold delay. With hold repair kept off their nets,
their hold stays at -58.6 ps at the fast corner (trial C) and their setup
improves. A tree whose root delay is wire as well as cells, or a budget
that follows each corner's own arrival at those registers, would remove
the conflict; neither is done.

Make run 1 (commit 02b34ba)
---------------------------

The plan change made every top stage's inputs new, so make ran the top
from its floorplan; the placement came out byte-identical to R26's, and
the tree stage's database byte-identical to trial B's. The figures:

.. code-block:: text

   clock: 4 gates moved to 356 leaves
   clock: clk flops from 888.6 to 971.3 ps after 100 trim buffers
   clock: 0 delay buffers ahead of the top's own tree, mean flop arrival 929.8 ps
   clock: u_slice_0/clk .. u_slice_7/clk 434.8 to 458.0 ps ahead of the flops
   clock: u_reset.u_core_sync.q$_DFF_P_/CLK on skew_trim_34_net48282, 219.5 ps ahead of the flops
   timing: cts slow setup WNS -143.5 ps TNS -7210.5 ps hold WNS -23.8 ps TNS -312.3 ps
   timing: cts fast setup WNS 174.4 ps TNS 0.0 ps hold WNS -27.6 ps TNS -1082.1 ps
   timing: 401 hold endpoints under the margin, 362 mended by a cell of their own, 39 without the setup slack for one
   timing: global_route_first slow setup WNS -57.1 ps TNS -1431.1 ps hold WNS -22.2 ps TNS -167.9 ps
   repair_timing at global route: -279.4 ps after the stage's slew repair and legalisation, -134.7 ps at its end
   timing: hold repair leaves 26888 nets of paths under 165 ps of setup slack alone
   timing: 262 hold endpoints under the margin, 258 mended by a cell of their own, 4 without the setup slack for one
   timing: global_route slow setup WNS -178.5 ps TNS -5648.8 ps hold WNS 11.0 ps TNS 0.0 ps
   timing: global_route fast setup WNS 156.5 ps TNS 0.0 ps hold WNS -18.4 ps TNS -178.6 ps
   cells: global_route 82003 instances, 8851 flops, 639 clock gates, 30949 buffers, 5797 inverters, 8 macros, 7184 SLVT

The tree stage took 331 s, the repair after it 790 s (R26: 2,652 s) and
global route 4,264 s, with no overflow. The gate stopped the flow on
setup. The failing groups at the end of global route (a scratch session on
``5_global_route_failed.odb`` with the global router's parasitics):

.. code-block:: text

   49  -178.6  u_coalescer.base_line[*] -> u_coalescer.match_held[*]
    5  -176.4  u_coalescer.base_upper[*] -> u_coalescer.match_held[*]
    2   -88.6  u_coalescer.g_set[*].u_set.heads[*] -> u_coalescer.base_carry[*]
    4   -69.8  u_coalescer.g_set[*].u_set.heads[*] -> u_coalescer.base_line[*]
    3   -56.1  u_coalescer.g_set[*].u_set.line[*] -> u_coalescer.g_set[*].u_set.heads[*]
    5   -47.8  u_coalescer.g_set[*].u_set.line[*] -> u_coalescer.base_carry[*]
    6   -34.5  u_coalescer.heads_set -> u_coalescer.g_set[*].u_set.heads[*]
   49   -19.5  l1rsp_tag[*] -> u_l1_return.in_select[*]
    6   -14.5  u_l1_return.in_select[*] -> u_credit.owed[*]
    1    -3.5  op_valid -> u_front_end.u_operand_gate.u_cell_leaf_30

Against R26's end of global route (-172.1 ps, TNS -10.56 ns, 211
endpoints), the reset synchroniser, the gate enables and the hold-padded
L1 return inputs no longer lead; 143 endpoints fail, all but the L1
return's and the operand gate's in the coalescer. The worst path runs from
``base_line[34]`` through fifteen wire buffers, 615 ps of the path, to the
compare against the lines and the OR tree into ``match_held[8]``: the base
line is compared with every lane's line along the west strip. In the
repair after the tree the same path read -78.4 ps on estimated wires. The
stage's slew repair and the legalisation after it took the path to -279.4
ps before setup repair; in trial D, from the same tree without the 362
mended cells, they took the worst path to -236.5 ps and setup repair
brought it to -61.3 ps. Why the mended cells cost that much was not
traced; run 2 leaves the mend to global route.

Make run 2 (commit 9cf6d2f)
---------------------------

Commit ``c73d9c7`` put the search for a tree net of a given lead, which
the tree stage had twice (the macros' clock buffers and the early flops),
into one procedure; the slice's and the top's tree-stage databases rebuilt
with it at eight threads are byte-identical to those before. Commit
``9cf6d2f`` leaves the endpoint mend to global route. Make ran the top
from its tree stage:

.. code-block:: text

   clock: 4 gates moved to 356 leaves
   clock: 0 delay buffers ahead of the top's own tree, mean flop arrival 929.8 ps
   clock: u_reset.u_core_sync.q$_DFF_P_/CLK on skew_trim_34_net48282, 219.5 ps ahead of the flops
   timing: hold repair leaves 20061 nets of paths under 180 ps of setup slack alone
   timing: cts slow setup WNS -143.5 ps TNS -7197.1 ps hold WNS -73.9 ps TNS -5213.1 ps
   timing: cts fast setup WNS 174.4 ps TNS 0.0 ps hold WNS -59.1 ps TNS -5844.2 ps
   timing: global_route_first slow setup WNS -71.2 ps TNS -906.5 ps hold WNS -73.7 ps TNS -4711.9 ps
   repair_timing at global route: -236.5 ps after the stage's slew repair and legalisation, -61.3 ps at its end
   timing: hold repair leaves 27086 nets of paths under 165 ps of setup slack alone
   timing: 451 hold endpoints under the margin, 451 mended by a cell of their own, 0 without the setup slack for one
   cells: global_route 82155 instances, 8851 flops, 639 clock gates, 31101 buffers, 5798 inverters, 8 macros, 7191 SLVT
   timing: global_route slow setup WNS -61.5 ps TNS -1473.0 ps hold WNS -9.3 ps TNS -10.3 ps
   timing: global_route fast setup WNS 180.0 ps TNS 0.0 ps hold WNS -41.7 ps TNS -437.6 ps
   stage: wrote /work/main/build/geyser_vfu/5_global_route.odb after 4583 s

The tree stage's database is byte-identical to run 1's, and the repair
after it byte-identical to trial D's (which ran at six threads); global
route repeated trial D's figures up to its hold repair. No overflow. At
-61.5 ps of setup and -41.7 ps of hold the top passed the -70 ps gate for
the first time on the mended RTL (R26: -172.1 ps), and make started its
detailed route. The route was still running when this record was
written, and the end of a session stops it, so the top has no routed
layout of this RTL yet. The worst groups at the end of
global route (a scratch session with the global router's parasitics):

.. code-block:: text

   15   -61.5  u_coalescer.g_set[*].u_set.heads[*] -> u_coalescer.base_carry[*]
   11   -55.9  u_coalescer.base_line[*] -> u_coalescer.match_held[*]
   17   -49.4  u_coalescer.g_set[*].u_set.heads[*] -> u_coalescer.base_line[*]
    2   -46.1  u_coalescer.g_set[*].u_set.line[*] -> u_coalescer.g_set[*].u_set.heads[*]
    1   -41.0  u_l1_return.order_base[*] -> u_l1_return.status_order
    2   -40.1  u_coalescer.base_upper[*] -> u_coalescer.match_held[*]
   31   -31.1  l1rsp_data[*] -> u_l1_return.beat_data[*]
    4   -29.2  u_coalescer.heads_set -> u_coalescer.g_set[*].u_set.heads[*]
    4   -23.0  u_l1_return.slot_owed[*] -> u_credit.owed[*]
   60   -16.5  l1rsp_valid -> u_l1_return.in_select[*]

163 endpoints fail at the slow corner, none by more than 61.5 ps.

The slice beside the top
------------------------

The new scripts are inputs of the slice's stages too, so make rebuilt
the slice from its tree stage three times, with eight threads:

- Commit ``a711324`` (worktree test first): the tree stage and the repair
  after it came out byte-identical to R26's; global route gave the same
  figures (-63.9 ps, TNS -417.6 ps, hold +13.0 ps, 635 s) in a database
  whose bytes differ, so make started the detailed route again; it was
  stopped when the hold script changed.
- Commit ``02b34ba``: the repair after the tree and global route again
  with the same figures (628 s), and the detailed route with the same
  figures (-63.9 ps, TNS -418.0 ps, no routing violation, 1,295 s) in a
  database byte-identical to R26's, so the ECO, the final stage and the
  views were left as they were.
- Commit ``9cf6d2f``, beside run 2: the same figures through global route
  (646 s) and detailed route (1,280 s), but this time the routed database's
  bytes differ, so make ran the ECO (-78.5 ps, TNS -382.3 ps, hold +21.8 ps
  slow and +1.0 ps fast, as in R18), the final stage (-78.5 ps, TNS -364.3
  ps; hold +10.4 ps slow, -6.4 ps fast) and the three views again. The
  views came out with the same content: the top's floorplan signature,
  which reads them, computed again after the run, equals the one that run
  2 started from.

The slice's global route, and once its detailed route, are not repeatable
byte for byte at a fixed thread count, while their figures and the views
are. The slice's sign-off run was not run again on the rebuilt final
stage.

Not done, and weaknesses
------------------------

- The top has no detailed route on the mended RTL: run 2 passed the gate
  at global route (-61.5 ps setup, -41.7 ps hold) and its detailed route
  was still running when this record was written, so the top has no routed
  or final layout, no ECO, no sign-off run and no project check of its
  final layout on the current RTL.
- The coalescer's base line is compared with every lane's line along the
  west strip in one cycle, through about 600 ps of wire buffers. Neither
  the placement of the compares nor a copy of the base line nearer each
  group of lanes was tried.
- The L1 return's select registers lose setup at the slow corner and hold
  at the fast corner on the same port paths, because their clock branch
  has more wire than the tree's mean (above). With the hold repair held
  off those nets they read -19.5 ps setup at the end of run 1's global
  route and -16.5 ps at the end of run 2's.
- Hold repair with the nets held leaves endpoints whose every path is
  setup-critical; the mend leaves those with under 20 ps of setup slack (4
  at run 1's global route, none at run 2's, where hold still read -41.7 ps
  at the fast corner after the mend and the stage's last legalisation).
- The leaf gates' enables run from one driver to 80 to 107 gates across
  the die; the operand gate's enable from ``op_valid`` missed by 3.5 ps at
  run 1's global route and is not among the failing paths of run 2's.
- The early reset output's lead was set at the slow corner alone (the
  stages after it repair hold at both corners), and the sign-off command's
  crossings check has not run on it.
- The leaf gates' copies and the early flop have not been through
  ``signoff run`` (no final layout), nor through the project's scan-shift
  simulation, whose clock gate model covers any ICG master.
- The endpoint mend repeats the size-stepping loop of the ECO's hold mend
  (``duplicates`` lists the pair); the ECO was left as it was, since
  changing it reruns the slice's ECO.
- The geyser_vfu:ir ``tool:`` row was not tried again: the top has no
  final layout on the current RTL.
