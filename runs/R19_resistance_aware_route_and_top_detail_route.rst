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

   47328 15319 13793 5069 3948 3240 2728 2413 2151 1887 1434 1259 1041 992 899 836 764 1464 801 636

The first iterations took 10 to 30 minutes each, the thirteenth to the
seventeenth about 20 minutes each on about three of the eight threads
(``cpu time = 01:10:55, elapsed time = 00:22:40`` for the seventeenth), with a
peak of 14 GB; the whole stage took 15,187 s. The router stopped at its
twentieth iteration, and the stage reads:

.. code-block:: text

   check: 0 antenna violations after 0 repair rounds
   check: 590 routing violations
   stage: wrote /var/cache/geyser-vfu/b_new/geyser_vfu/5_route.odb after 15187 s

Shorts on M4 to M6 are most of what is left: in the twentieth iteration's
table, 361 shorts (102 on M4, 83 on M5, 107 on M6), 101 end-of-line
keep-out, 133 metal spacing, 32 end-of-line and 9 cut spacing violations.
Since the route was capped, the stage repaired no antennas. A detailed route
of R18's global route, without the option, had stood at 641 violations
after its thirteenth iteration when it was stopped. The routed database was
copied into ``build/`` and its signature brought up to date by hand (the
stage's inputs are those of commit 7403f6d).

The top's final stage, without the ECO
--------------------------------------

The ECO stage's own detailed route starts from the routed database, and
with 590 violations left it would again have run for hours, so in this run
the top's ECO was not run. The flow's final script ran outside make, in a
build folder of its own, on the routed database in place of ``5_eco.odb``,
with both corners in one session:

.. code-block:: text

   cells: final 265966 instances, 8849 flops, 283 clock gates, 30873 buffers, 5812 inverters, 8 macros, 9637 SLVT
   Design area 172210 um^2 79% utilization.
   timing: final slow setup WNS -170.6 ps TNS -10685.5 ps hold WNS -91.4 ps TNS -16031.5 ps
   timing: final fast setup WNS 147.3 ps TNS 0.0 ps hold WNS -79.0 ps TNS -43301.9 ps

(the instance count holds the fill cells). The GDS stream holds the eight
slices' GDS (``stream: wrote ... 6_final.gds with 210 cells``; the SRAMs
inside the slices have no layout, which the platform allows). The layout
picture was ``runs/pictures/geyser_vfu_final.png`` (replaced in R20).

The clock report on that final layout (``flow/scripts/clock_report.tcl``,
one corner a session) explains most of the loss from global route:

.. code-block:: text

   clock: 6_final slow, clk: 8668 flops from 849.4 to 983.6 ps, mean 911.2 ps, skew 134.2 ps
   clock: 6_final slow, worst slew 120.5 ps at u_coalescer.g_set[0].u_set.line[187]$_DFF_P_/CLK over 9140 clock pins
   clock: 6_final slow, worst slew 213.7 ps at clkbuf_0_u_l1_request.g_entry[3].entry_clk/A over 2431 tree buffer inputs
   clock: 6_final slow, u_slice_0/clk 611.8 ps ahead of the flops
   clock: 6_final slow, u_slice_5/clk 548.4 ps ahead of the flops

The slices' clock pins now lead the top's flops by 548.4 to 611.8 ps,
against 510.6 to 538.8 ps at the tree stage and the plan's 470 to 540 ps,
while the slices' own flops arrive about 500 ps after their pins (R18's
slice clock report: mean 498.7 ps). The slices' flops are therefore clocked
some 50 to 110 ps before the top's, which costs setup on every path from the
top into a slice and hold on every path out of one. At the fast and typical
corners the core clock's spread is 105.6 and 116.6 ps (limits 80 and 90 ps)
and insertion 611.9 and 747.9 ps (limits 600 and 700 ps).

Flat timing of that final layout
--------------------------------

``tests/flat`` (``make flat-timing`` of commit cbf77cd, run from a worktree
on the build folder of the final stage above) timed the top's final netlist
and SPEF with eight copies of R18's final slice, each with its own SPEF,
every mode and corner in a session of its own:

.. code-block:: text

   mode        corner setup_wns    setup_tns  hold_wns     hold_tns   into_su   into_ho    out_su    out_ho inside_su inside_ho  verdict
   func        slow     -203.3     -12773.8    -111.6     -42917.9    -203.3      82.9     -72.9    -111.6     -73.3      27.2  FAIL
   func        fast      162.8          0.0     -87.8     -76797.3     229.6      45.3     388.6     -87.8     309.6      10.0  FAIL
   func        typ        79.5          0.0     -95.1     -55332.6      79.5      62.8     234.0     -95.1     178.0      16.3  FAIL
   scan_shift  slow     6326.3          0.0    -111.6     -37013.9    6357.9     114.2    6542.5    -111.6    8926.7      27.2  FAIL
   scan_shift  fast     6592.9          0.0     -87.8     -72035.4    6592.9      48.5    6710.2     -87.8    9309.6      10.0  FAIL
   scan_shift  typ      6507.8          0.0     -95.1     -50513.3    6507.8      73.7    6646.5     -95.1    9178.0      16.3  FAIL
   FLAT TIMING FAIL: 6 of 6 sessions

Every parasitic was annotated and no endpoint was left unconstrained, in the
shift mode too. The worst setup is on paths into the slices (-203.3 ps) and
the worst hold on paths out of them (-111.6 ps at the slow corner, -87.8 ps
at the fast), as the slices' early clock predicts; inside the slices the
copies read -73.3 ps of setup (R18's slice alone: -78.5 ps) and keep their
hold (+10.0 ps at the fast corner).

The floorplan check on the final layouts
---------------------------------------

``tests/floorplan/check.tcl`` with ``CHECK_STAGE=6_final`` on R18's final
slice and that final top first failed the scan chains at both levels
(``vfu_slice scan chains 0 complete chains``, ``geyser_vfu flops on chains 0
of 8849``): its walk along a chain passed buffers and inverters but not the
hold cells (``HB*xp67``) that hold repair puts on the scan inputs, such as
``hold18426`` on the slice's ``scan_in[0]``. With the hold cells passed too
(the commit after ebf30bc), the same run reads ``38 passed, 1 failed``: every chain is
complete and holds every flop at both levels, and the one miss is
``vfu_slice utilization 56.2%`` against the 48% target and its 4% tolerance
on the final slice, where the tree, repair and hold buffers have been added.

The RC and global-route checks at the top
-----------------------------------------

``tests/rc`` (``rc-check`` and ``grt-check`` with ``LEVEL=geyser_vfu``,
commit cbf77cd, on the global-route database of the stage and the final
layout above; each check's bad case was rejected):

.. code-block:: text

   rc: stock RC puts 4147 of 18303 nets (22.7%) within 10%, 11371 under and 2785 over
   rc: fitted RC puts 7114 of 18303 nets (38.9%) within 10%, 7483 under and 3706 over
   rc: FAIL geyser_vfu 38.9% of nets within 10%, target 90%
   rc: setup WNS -77.7 ps at global route, -170.6 ps extracted, difference -92.9 ps, limit 30 ps
   rc: 34064 endpoints compared, 232 met 15 ps at global route and fail extracted
   rc: FAIL geyser_vfu WNS differs by -92.9 ps, 232 endpoints fail after meeting the margin

The layer RC was fitted to the slice (R15), and the top's estimates fall
short of extraction on most nets. The extracted side is a layout without
the ECO and with 590 router violations, and the slices' lead grew in
routing, so the 92.9 ps are not the estimate's error alone.

Sign-off run of the top
-----------------------

``signoff run signoff/geyser_vfu.toml -j 8`` ran from a worktree of commit
cbf77cd whose ``build/`` held that final layout and GDS and R18's slice, in
3,660 s (the DRC deck most of it). Its verdict line:

.. code-block:: text

   SIGNOFF FAIL geyser_vfu (not signed off): 9 passed; failed: gatesim, size, equiv, rtl, crossings, placement, grid, antenna, power, ir, corners, parasitics; open: structure, macros, routing, drc, lvs, slack, clocks, electrical, levels, record; not applicable: frozen, rebuilt, faults

Every group named as failed failed only on its pending row (``nothing fails
under the pending row ...: remove the row``): gate-level simulation, size,
equivalence, RTL, crossings, placement, grid, antennas, power (21.3 mW),
IR drop, corners and parasitics pass on this layout, and their rows were
removed. The open items, as the run gave them:

.. code-block:: text

   fail setup/func/SS: -0.17059 ns (at least 0), u_l1_return.slot_owed[25]$_SDFFE_PN0P_/QN to u_slice_0/beat_valid; 689 of 23757 endpoints miss, by 21.8 ns in all
   fail hold/func/SS: -0.091403 ns (at least 0), u_slice_0/addr_line[152] to u_coalescer.g_set[0].u_set.line[152]$_DFF_P_/D; 744 of 23752 endpoints miss, by 16.01 ns in all
   fail hold/func/FF: -0.07904 ns (at least 0), u_slice_0/addr_line[152] to u_coalescer.g_set[0].u_set.line[152]$_DFF_P_/D; 2334 of 23752 endpoints miss, by 43.28 ns in all
   fail slew/func/SS: 1896 pins over; worst u_coalescer.g_set[1].u_set.line[554]$_DFF_P_/D 0.8341 ns (at most 0.2), hold55895/Y 0.8108 ns (at most 0.2)
   fail port_skew/func/SS/clk: 0.066431 ns (at most 0.05), u_coalescer.g_set[0].u_set.line[1330]$_DFF_P_/CLK at 0.9231, mean 0.8567; 45 of 2874 port registers over
   fail slew/func/TT: 110.34 ps (at most 60), u_coalescer.g_set[0].u_set.line[187]$_DFF_P_/CLK; 36 of 8849 pins over
   fail shorts: 88 shorts: VSS to beat_data[397] to net39320 to net47138, VDD to clknet_3_7_1_u_coalescer.g_set[0].u_set.line_clk to net42181, ...
   fail rule/V6.S.1-2-3: 66556 of 'Min. spacing between V6 : 45nm' at (26.48, 412.02) in geyser_vfu, ... (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
   fail lef/vfu_slice: 1 differences from the LEF that the layout was made with: the obstructions on M6
   fail vfu_slice: no run of its own has judged this GDS; see 'signoff help levels'
   error run: runs/signoff.csv has no row for geyser_vfu: run once with --record, and commit it

The routing group fails 24 of its 28 rule items on the router's leftovers,
which lie at the strips' edges beside the slices (x near 20 to 27 um and 311
to 313 um). The run puts the V6 markers in the grid's via arrays; the top's
plan gives the M2 to M7 connect, whose stacked vias pass V6, no cut pitch,
which is the likely cause (not yet confirmed on the markers). The levels
item failed because the worktree's build folder held no sign-off run of the
slice. The structure group also named six constant outputs
(``l1req_addr[5:0]``, a line address's byte offset) and the unread reserved
bit ``op_instr[63]``; both are fixed by the interface and are now listed
under ``[[allow]]`` with that reason, after which ``--only structure`` passed
on the same layout. The run was made without ``--record``, so
``runs/signoff.csv`` has no top row.

Not done in this run
--------------------

The top's ECO was not run, and its final stage and GDS were made outside
make on the routed database, so ``build/`` holds the top only through
``5_route.odb``. ``make signoff`` end to end was not run, and the sign-off
run above is of a layout made outside make. The slice is R18's.

The next work, from what this run showed:

- The slice with ``-resistance_aware``, once the ECO judges the setup of its
  hold cells on routed wires (the trial above lost 125 ps there), and then
  the top again on the new slice's views.
- The top's grid: the 66,556 V6 markers, likely the M2 to M7 connect's cut pitch.
- The top's detailed route converges slowly in the channels and strips
  (590 violations after twenty iterations); the congestion there (the map
  above) is the first thing to relieve, at placement.
- The slices' lead after routing (548.4 to 611.8 ps against the plan's 470
  to 540 ps), which the tree stage sets on estimated wires.
- The top's clock: an insertion near 900 ps at its flops, where the 5%
  derates part launch and capture by about 90 ps; the trunk to the slices'
  pins (about 280 ps) and the top's delay chain that balances them (eleven
  ``delaybuf`` cells, about 265 ps) both follow from the slices' own
  insertion of about 500 ps.
