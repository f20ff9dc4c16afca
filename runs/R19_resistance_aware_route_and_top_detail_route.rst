R19: resistance-aware global route, and the top's detailed route
================================================================

The top was taken on from R18's tree-stage database (``4_cts.odb``, on the
views of R18's final slice) with one change to its global route: the first
route assigns layers to the critical nets by their resistance
(``-resistance_aware``, asked for by the top's plan, commit 7403f6d). The
stage ran under make with eight threads in ``build/``; the trials ran
outside the flow with three or four threads on copies of the tree-stage
databases.

The top's worst nets ran on the resistive low layers
----------------------------------------------------

R18's worst path at global route ran from the L1 return's tag register in
the east strip to slice 0's ``merge_bypass`` pin at the north end of the
column: 563 ps of data path, of which about 440 ps ran through two strings
of buffers that repair had put on the long nets (185 ps from the register's
output to the compare, 254 ps from the compare to the slice's pin)
(``build/geyser_vfu/reports/global_route.paths.rpt`` of R18):

.. code-block:: text

        38.3   11.6 1522.1 v u_slice_0/merge_bypass (vfu_slice)
                            1522.1   data arrival time
                             -129.2   slack (VIOLATED)

In the platform's layer RC, M2 and M3 have three to four times the
resistance per um of M6 and M7, and M4 and M5 about 1.6 times. With
``global_route -resistance_aware`` the router weighs the critical nets'
resistance when it assigns their layers. On R18's tree-stage database, clock nets on M6 and M7 in both
cases, the first timing of the stage moved as follows (trials on one
database, three threads each; a second trial that added
``-critical_nets_percentage 10`` gave the same figures to the tenth of a ps):

.. list-table::
   :header-rows: 1

   * - first global route
     - setup WNS / TNS (slow)
     - hold WNS slow / fast
     - core clock's flops
     - overflow
   * - R18's stage
     - -144.8 ps / --
     - -78.6 / -91.2 ps
     - 839.5 to 984.8 ps
     - 0
   * - with ``-resistance_aware``
     - -66.3 ps / -2.93 ns
     - -21.0 / -26.5 ps
     - 801.9 to 927.1 ps
     - 0

The flow's stage with the option reproduced the trial's first timing, and
after its repairs read (``build/geyser_vfu/logs/5_global_route.log``):

.. code-block:: text

   timing: global_route slow setup WNS -77.7 ps TNS -567.8 ps hold WNS -5.0 ps TNS -5.0 ps
   timing: global_route fast setup WNS 175.4 ps TNS 0.0 ps hold WNS -2.1 ps TNS -7.0 ps
   cells: global_route 81400 instances, 8849 flops, 283 clock gates, 30873 buffers, 5812 inverters, 8 macros, 3634 SLVT
   stage: wrote /work/main/build/geyser_vfu/5_global_route.odb after 2222 s

against R18's -129.2 ps (TNS -3.5 ns) and -24.9 ps of hold at the fast
corner, with 1,578 fewer instances and in 37 minutes rather than 73. Setup
is worse after repair than at the first route (-77.7 against -66.3 ps): the
nets that repair and legalisation change are routed again incrementally,
which the option does not govern. The worst endpoint is now one of the
coalescer's compares (``base_upper[10]`` to ``match_held[20]``), whose
capture flop is clocked 121 ps before its launch flop once the 5% derates
are applied (88.9 ps of it given back as reconvergence pessimism); the next
are -35.8 ps on the same compare and -28.7 ps on the L1 return's
``slot_owed`` register to slices 0 and 7.

The top's congestion map after the stage is
``runs/pictures/geyser_vfu_global_route.png``: the channels and both strips
carry the most wire, with no overflow on any layer (M2 24.2%, M3 26.7%, M4
22.2%, M5 22.7%, M6 13.5% and M7 8.9% of their capacity).

Detailed route of the top
-------------------------

The detailed route ran the flow's ``route.tcl`` on that database with eight
threads, outside make (in a build folder of its own, from a worktree of
commit 7403f6d), so that the flow's build folder stayed free; its start
gate stands at 140 ps in the top's plan for this first pass, against the
stage settings' 70 ps, which -77.7 ps misses. The router's violations after
each of its iterations:

.. code-block:: text

   47328 15319 13793 5069 3948 3240 2728 2413 2151 1887 1434 1259 1041 992 899 836 764

The first iterations took 10 to 30 minutes each; from the thirteenth on,
about 20 minutes each on about three of the eight threads (``cpu time =
01:10:55, elapsed time = 00:22:40`` for the seventeenth), with a peak of 14
GB. Shorts on M4 to M6 are most of what is left: after the seventeenth,
441 shorts (128 on M4, 96 on M5, 114 on M6), 140 end-of-line keep-out, 120
metal spacing, 43 end-of-line and 18 cut spacing violations. A
detailed route of R18's global route, without the option, had stood at 641
violations after its thirteenth iteration when it was stopped.

The same option at the slice
----------------------------

On R15's tree-stage database of the slice (three threads each, not in the
flow):

.. code-block:: text

   without: timing: grt_diag slow setup WNS -84.1 ps TNS -1137.5 ps hold WNS -7.9 ps TNS -41.4 ps
            timing: grt_diag fast setup WNS 112.5 ps TNS 0.0 ps hold WNS -17.1 ps TNS -490.2 ps
            diag: clk flops 5732 from 405.2 to 595.2 ps, mean 514.5
   with:    timing: grt_diag slow setup WNS -29.9 ps TNS -504.0 ps hold WNS 0.8 ps TNS 0.0 ps
            timing: grt_diag fast setup WNS 117.2 ps TNS 0.0 ps hold WNS -1.9 ps TNS -3.4 ps
            diag: clk flops 5732 from 391.5 to 552.3 ps, mean 500.6

The first line reproduces R15's stage (-84.1 ps). The slice's plan does not
ask for the option in this run, since a new slice changes its views and
the top would have to be run again from its floorplan.

The trial went on from that database through the flow's global route,
detailed route, ECO and final scripts, outside make, on a copy of the
project whose slice plan asks for the option (global route with four
threads, the rest with six):

.. list-table::
   :header-rows: 1

   * - slice, slow corner
     - R15 / R17 / R18 (flow)
     - trial with ``-resistance_aware``
   * - global route after repair
     - -63.9 ps, TNS -417.6 ps, hold +13.0 / -12.1 ps
     - -14.5 ps, TNS -53.0 ps, hold +9.8 / -3.3 ps
   * - detailed route, router's violations
     - 0
     - 0
   * - extracted, before the ECO
     - -93.4 ps, TNS -854.7 ps
     - -39.4 ps, TNS -335.1 ps; hold -1.8 / -11.1 ps
   * - ECO's edit session, on the routed parasitics
     - -48.2 ps after the clock buffers
     - -7.9 ps, hold +18.6 / +10.0 ps
   * - extracted after the ECO's reroute
     - -78.5 ps, TNS -382.3 ps
     - -164.9 ps, TNS -4.25 ns; hold +16.2 / +5.7 ps
   * - final stage
     - -78.5 ps
     - -148.3 ps, TNS -3.14 ns

The trial's ECO undid its gain. Its hold repair put delay cells on the beat
inputs, whose fast-corner hold read -11.1 ps (TNS -426.7 ps) after the
route, and judged their setup on estimated wires; once routed and extracted,
the worst of them (``beat_data[198]``) runs through a new ``HB4xp67`` whose
input net grew from 2.7 to 14.7 fF and whose own load is 11.6 fF, 180.7 ps of
delay at a 225 ps slew, and the path went from +112.9 ps to -164.9 ps (read
on the routed and the ECO databases with their own extractions). The ECO's
setup judgement of its hold cells is therefore the first thing to mend
before the slice takes the option.

Signatures
----------

Editing ``global_route.tcl``, a script of both levels, changed the slice's
stage signatures too, and the next make (run to bring the top's signatures
up to date) ran the slice's global route again from R15's tree stage. It
came out at R15's figures (first -84.1 ps, after repair -63.9 ps, TNS
-417.6 ps), and its detailed route was stopped at once; the slice's later
stages, whose commands the change leaves as they were, were then signed by
hand. A detailed route of R18's global route (without the option) had been
started before the trial and was stopped in its twelfth iteration (641
violations) to free the cores.

Not done in this run
--------------------

When this record was written the top's detailed route had not finished
(seventeen of its twenty iterations, 764 violations), so the top has no
routed database in ``build/``, no ECO, final stage, GDS or sign-off run, and
flat timing, the top's RC and global-route checks, the final-layout
floorplan check and ``make signoff`` end to end were not run on it. The
slice is R18's.

The next work, from what this run showed:

- The slice with ``-resistance_aware``, once the ECO judges the setup of its
  hold cells on routed wires (the trial above lost 125 ps there), and then
  the top again on the new slice's views.
- The top's detailed route converges slowly in the channels and strips;
  the congestion there (the map above) is the first thing to relieve, at
  placement.
- The top's clock: an insertion near 900 ps at its flops, where the 5%
  derates part launch and capture by about 90 ps; the trunk to the slices'
  pins (about 280 ps) and the top's delay chain that balances them (eleven
  ``delaybuf`` cells, about 265 ps) both follow from the slices' own
  insertion of about 500 ps.
