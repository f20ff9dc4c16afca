Geyser-VFU runs
===============

Each run that decided something has a record beside this page. Figures are
at the slow corner (SS, 0.63 V, 100 C) with the SDC's 5% derates and 30 ps
setup uncertainty. Placement runs (all but R10) have ideal clocks. R10 has
the clocks propagated through the built tree, and hold at the slow and the
fast corner (FF), both on the placement estimate. Areas are standard-cell area
without macros.

.. list-table::
   :header-rows: 1
   :widths: 6 10 12 11 10 11 7 8 6 9 10

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - R1
     - slice
     - fbba900
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 4,585
     - `R1 <R1_slice_synthesis.rst>`_
   * - R2
     - top
     - cd1a408
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,362
     - `R2 <R2_top_synthesis.rst>`_
   * - R3
     - slice
     - fbba900
     - detailed placement
     - +47.1
     - 0.0
     - not run
     - not run
     - not run
     - 4,585 at synthesis
     - `R3 <R3_slice_placement.rst>`_
   * - R4
     - top
     - cd1a408
     - detailed placement
     - -790.4
     - -198.6
     - not run
     - not run
     - not run
     - 5,362 at synthesis
     - `R4 <R4_top_placement.rst>`_
   * - R5
     - top
     - before cd1a408
     - repair (stopped)
     - -1131
     - 
     - not run
     - not run
     - not run
     - 
     - `R5 <R5_top_coalescer_region.rst>`_
   * - R6
     - top
     - before cd1a408
     - repair
     - -930
     - 
     - not run
     - not run
     - not run
     - 
     - `R6 <R6_top_abc_area.rst>`_
   * - R7
     - top
     - cd1a408 and later
     - detailed placement
     - -695.8 best
     - -115.6
     - not run
     - not run
     - not run
     -
     - `R7 <R7_top_region_and_slvt.rst>`_
   * - R8
     - top
     - fc8d4a6
     - detailed placement
     - -778.9
     - -159.5
     - not run
     - not run
     - not run
     - 5,500 at synthesis
     - `R8 <R8_top_placement_rtl_rework.rst>`_
   * - R9
     - both
     - ba0bc9c
     - detailed placement
     - top +17.8, slice +47.1
     - 0.0
     - not run
     - not run
     - not run
     - top 5,721, slice 11,398 at synthesis
     - `R9 <R9_both_levels_run_heads.rst>`_
   * - R10
     - slice
     - fbba900
     - global route (failed)
     - -62.3 after the tree
     - -3.4
     - +13.4 slow, +9.0 fast
     - 965 congested places
     - not run
     - 4,585 at synthesis
     - `R10 <R10_slice_clock_tree_and_route.rst>`_
   * - R11
     - both
     - ba0bc9c
     - detailed placement
     - top -4.0, slice +17.7
     - top -0.016
     - not run
     - not run
     - not run
     - top 5,721, slice 11,398 at synthesis
     - `R11 <R11_both_levels_with_route_flow.rst>`_
   * - R12
     - both
     - bade510, M = 2
     - detailed placement
     - top -42.6, slice +56.3
     - top -0.44
     - not run
     - not run
     - not run
     - top 5,727, slice 11,241 at synthesis
     - `R12 <R12_merge_width_two.rst>`_
   * - R13
     - both
     - this commit, M = 2
     - bench, mutants and coverage
     - 
     - 
     - 
     - 
     - 
     - 
     - `R13 <R13_merge_width_two_taken.rst>`_
   * - R14
     - slice, top
     - d019c85, M = 2
     - slice GDS (router stopped after six iterations) and sign-off run, top detailed placement
     - slice -35.4 extracted (-34.4 at global route), top -76.7 placed
     - slice -0.865 extracted, top -1.078
     - slice -3.1 fast extracted (+2.1 at global route)
     - 0
     - slice 3,260 router markers, 309 KLayout markers on 42 of 210 windows
     - slice 5,407 placed
     - `R14 <R14_slice_port_budgets_and_route.rst>`_
   * - R15
     - slice, top
     - d019c85, M = 2
     - slice GDS (router finished) and sign-off run; top placed on the routed slice's views, tree built, global route overflowed
     - slice -93.4 extracted (-63.9 at global route), top +1.9 placed, -189.2 after the tree
     - slice -0.855 extracted, top 0.0 placed, -2.0 after the tree
     - slice -9.2 fast extracted, top +9.0 fast after the tree
     - slice 0, top 283,406 (diagnostic)
     - slice 0 router markers, DRC and LVS clean
     - slice 6,190 final (sign-off)
     - `R15 <R15_slice_channel_and_top_trunk.rst>`_
   * - R16
     - top
     - d019c85, M = 2
     - global route converged; stopped before detailed routing on timing
     - -1.2 placed, -117.3 after the tree, -174.4 at global route after repair
     - -0.001 placed, -7.4 after the tree, -11.9 at global route after repair
     - -51.9 fast after the tree, -3.2 fast at global route after repair
     - 0 (the flow's stage)
     - not routed
     - 8,907 placed
     - `R16 <R16_top_route_view_and_west_loop_box.rst>`_
   * - R17
     - slice
     - d019c85, M = 2
     - post-route ECO on R15's route, rerouted clean (not yet in the final stage)
     - -78.5 extracted
     - -0.382 extracted
     - +1.0 fast extracted
     - 
     - 0 router markers
     - 
     - `R17 <R17_slice_eco.rst>`_
   * - R18
     - both
     - d019c85, M = 2
     - slice: final stage on the ECO, sign-off open on setup, clocks and slew; top: global route converged, stopped before detailed routing on timing
     - slice -78.5 extracted; top -65.4 placed, -99.7 after the tree, -129.2 at global route after repair
     - slice -0.382 extracted; top -5.2 after the tree, -3.5 at global route after repair
     - slice +1.0 in sign-off; top -24.9 fast at global route after repair
     - 0 (top)
     - top not routed
     - 
     - `R18 <R18_top_skew_trim_and_clock_layers.rst>`_
   * - R19
     - top (slice trial)
     - d019c85, M = 2
     - top: global route converged with resistance-aware layers, routed in detail (capped at 20 iterations), final stage, GDS and sign-off run outside make without the ECO (open on slack, clocks, slew, routing, DRC, shorts); slice trial through its final stage outside the flow
     - top -66.3 first, -77.7 at global route after repair, -170.6 extracted at the final stage; slice trial -14.5 at global route, -39.4 extracted, -148.3 final after its ECO
     - top -0.568 at global route after repair, -10.7 extracted
     - top -5.0 slow, -2.1 fast at global route after repair; -91.4 slow, -79.0 fast extracted
     - 0 (top)
     - top 590 router markers
     - 
     - `R19 <R19_resistance_aware_route_and_top_detail_route.rst>`_
   * - R20
     - top
     - d019c85, M = 2
     - ECO stage under make on R19's routed top, final stage outside make on it (no GDS or sign-off run); final stage restores the slices' own abstract; top from its grid stage to global route outside make with the V6 cut pitch and the lower lead window
     - -170.6 extracted after the ECO; -38.0 at global route after repair with the new plan (R19: -77.7)
     - -7.38 final after the ECO; -0.743 at global route with the new plan
     - +6.3 slow, -9.5 fast extracted after the ECO; -13.1 slow, -38.7 fast at global route with the new plan
     - 0
     - ECO reroute 1,294 router markers; new plan's route 771 (final stage without ECO: setup -152.3, hold -91.9)
     - 
     - `R20 <R20_top_eco_grid_vias_and_slice_lead.rst>`_
   * - R21
     - top
     - d019c85, M = 2
     - R20's global route outside make: cut obstructions over the slices (trial X, stopped), the grid's stacks two cuts wide (trial Y: detailed route, final stage, GDS and sign-off run without the ECO), routing blocks beside the slices' edges (trial Z: global route again, then detailed route, 246 router markers); the top under make with the new plan to global route, its route started
     - Y: -152.4 extracted; Z: -18.5 at global route on the same netlist; under make -50.1 at global route after repair
     - Y: -8.10 extracted
     - Y: -83.1 slow, -76.6 fast extracted; under make -4.5 slow, -9.2 fast at global route
     - 0 (Z, under make)
     - Y: 531 router markers, sign-off DRC passes, 51 shorts, IR 3.94%; Z: 246 router markers
     - 
     - `R21 <R21_top_route_grid_stacks_and_edge_pins.rst>`_
   * - R22
     - top
     - d019c85, M = 2
     - under make: detailed route, ECO, final stage, GDS, clock report and sign-off run; the route without the ECO through the final stage and sign-off run outside make; the slice's sign-off run again; the IR drop at the slices
     - -112.3 extracted after the route, -110.1 after the ECO
     - -7.31 after the route, -9.12 after the ECO
     - -78.4 slow, -65.5 fast after the route; +13.0 slow, -1.3 fast after the ECO
     - 0 (global route, R21)
     - 110 router markers after the route, 956 after the ECO, 97 shorts in LVS; IR 1.74% (own script)
     - 
     - `R22 <R22_top_route_and_eco_under_make.rst>`_
   * - R23
     - top (slice checks)
     - d019c85, M = 2
     - under make: the ECO again on R22's route, with each slice's clock trimmed, and the final stage; the slice's checks on R18's slice; the top's IR drop in ``signoff run`` again; its sign-off run did not finish
     - -94.9 in the ECO's edit session, -411.7 extracted after its reroute
     - -39.0 after the reroute, -42.3 final
     - +13.4 slow, +0.1 fast after the reroute; -6.5 fast final
     - 
     - 187 router markers after the ECO's reroute
     - 
     - `R23 <R23_top_eco_slice_clock_trim.rst>`_
   * - R24
     - both
     - d019c85, M = 2
     - both levels under make from an empty build folder: the slice to its final stage, views and sign-off run, the top to global route (its detailed route started); three trials on the slice outside make (slew margin at global route, ECO on global route parasitics, the same keeping unchanged wires)
     - slice -78.5 extracted (as R18); top -65.4 placed, -99.7 after the tree, -50.1 at global route (as R18, R21); trial A -96.3 on its extracted route, trial B -68.0 and trial C -64.8 after their ECOs
     - slice -0.382; top -0.705 at global route
     - slice +1.0 fast; top -9.2 fast at global route
     - 0 (top)
     - slice 0 router markers; after their ECOs trial A 185, trial B 50, trial C 32
     - 
     - `R24 <R24_rebuild_from_an_empty_folder.rst>`_
   * - R25
     - top (both sign-off runs)
     - d019c85, M = 2 (trial R: one register added)
     - under make: the top's ECO again on R24's route, then ``make signoff`` (the top's final stage, both sign-off runs, every check of the project); the top's hold cells traced; trials outside make from the top's placed or synthesized netlist to global route (gates split by row band, a wider west strip, a register for the line gate's reset, a repair after the last legalisation) and the ECO with no layer adjustment
     - top -411.7 extracted after the ECO (as R23); trials at global route: W -200.9, R -92.1, W and R -198.4, S -120.0 (R24: -50.1); trial E -581.4 extracted after its reroute
     - top -39.0 (``signoff run``); trials at global route: W and R -0.70, S -0.45
     - top +0.1 fast (``signoff run``), -11.8 fast flat
     - 0 (trials)
     - top 226 router markers in ``signoff run``, 70 shorts, DRC 5 rules (8 markers), 16 LVS shorts; IR sum 2.29%; trial E 194 router markers after its reroute
     - 
     - `R25 <R25_top_hold_cells_and_west_strip.rst>`_
   * - R26
     - both
     - 01dd777, M = 2 (ring node, credit logic and ring crossing mended)
     - the three RTL mends with their bench tests, and one detailed-route gate of -70 ps at both levels; both levels under make from an empty build folder: the slice to its final stage, views and sign-off run, the top to global route, where the gate stopped it; the top's failing paths at global route grouped
     - slice -78.5 extracted (as R18); top -42.4 placed, -267.9 after the tree, -172.1 at global route (stopped at the gate)
     - slice -0.382; top -10.56 at global route
     - slice +1.0 fast; top -7.6 fast at global route
     - 0 (top)
     - slice 0 router markers
     - 
     - `R26 <R26_rtl_mends_and_rebuild.rst>`_
   * - R27
     - top (slice rebuilt beside it)
     - 9cf6d2f, M = 2 (RTL of 01dd777)
     - the deep gated branches gated at their leaves, the reset synchroniser's output clocked early, hold repair kept off setup-critical nets and its endpoints mended one by one; trials A to D from R26's placement; the top under make to global route twice (02b34ba: stopped at the gate; 9cf6d2f: passed it, detailed route started and not ended)
     - top -143.5 after the tree (trial D and run 2), -178.5 at global route (run 1), -61.5 at global route (run 2)
     - top -7.20 after the tree, -1.47 at global route (run 2)
     - top -41.7 fast at global route (run 2)
     - 0 (top)
     - 
     - 
     - `R27 <R27_top_leaf_gates_and_hold_repair.rst>`_
   * - R28
     - top (slice's ECO and checks beside it)
     - b667c18 and 8394299, M = 2 (RTL of 01dd777)
     - the top's detailed route under make from R27's global route; the ECO keeps the routed database where its result is worse; the top's ECO edits and reroute, stopped by the machine's replacement in the reroute's twelfth iteration
     - top -61.5 at the route stage (global router's parasitics), -233.1 extracted after detailed route, -181.3 in the ECO's edit session before hold repair; slice -78.5 extracted (as R18)
     - top -1.99 at the route stage, -50.19 extracted
     - top -117.3 slow and -86.4 fast extracted; +2.9 slow and -4.6 fast in the ECO's edit session
     - 
     - top 263 router markers after detailed route; the ECO's reroute 3,765 after its eleventh iteration
     - 
     - `R28 <R28_top_route_and_eco_on_the_mended_rtl.rst>`_
   * - R29
     - both
     - 52396fe (slice), 68809ab and 6cc5f56 (top), M = 2 (RTL of 01dd777)
     - both levels from an empty build folder; the top with the layer RC fitted to the slice's extraction; the global route stage's new session around a router stop
     - slice as R24 (-78.5 extracted); top -79.3 placed, -165.4 after the tree, -82.5 at global route (stopped at the gate), all on the fitted RC
     - top -3.49 at global route
     - top -43.8 slow, -32.7 fast at global route
     - 
     - 
     - 
     - `R29 <R29_rebuild_with_the_fitted_layer_rc.rst>`_
   * - R30
     - top (slice's checks beside it)
     - 70cee84, M = 2 (RTL of 01dd777)
     - the top from its floorplan with detailed routing allowed from -90 ps and no post-route ECO, to GDS; its sign-off run and the project's checks on both levels
     - top -79.3 placed, -82.5 at global route and at the route stage, -258.5 extracted (-255.3 in sign-off); slice as R29
     - top -3.50 at the route stage, -22.05 extracted (-33.14 in sign-off)
     - top -69.4 slow, -64.4 fast in sign-off
     - 0 at global route
     - top 271 router markers after detailed route (267 in sign-off), 16 DRC markers, 18 LVS shorts
     - 
     - `R30 <R30_top_route_and_final_with_the_fitted_layer_rc.rst>`_

The RTL column names the commit whose RTL the run used. R3 and R4 were
first made on that RTL before it was committed, and then repeated on a clean
checkout of commit 9bfdeac (which holds the same RTL) with the same figures.
R5 to R7 were made on the RTL under review and were not repeated. R8 ran
on a clean checkout of its commit with six threads, the others with four.
R9 ran in the working tree of its commit, with four threads. R10 ran on the
slice RTL of fbba900 (before the neighbour compares) with the clock tree and
route stages under development, with eight threads. R11 ran the flow of
commit 99aa704 in its working tree, with four threads. R12 ran the tree of
bade510 with the merge-width parameter and MERGE_WIDTH set to 2. R13 ran the
function checks on the tree of the commit that added its record. R14 ran the
flow of 9916d8b and its route stage fix in the working tree, with eight
threads for the slice and four for the top. R15 ran the flow of commits 90059a7 to
cf289b6 in the working tree, with eight threads for both levels and four
for the slice's sign-off run. R16 ran the top alone, on R15's slice and views,
with the flow of 76a2488 and 7601465 and eight threads; its trial
placements ran outside the flow with four. R17 ran the ECO stage on a copy
of R15's routed slice with four threads, and again under make on 3a44278
with eight, with the same figures. R18 ran the slice's final stage and views on
26c87fa, the top from its floorplan to its tree on dd2ee8c and its global
route on db26bf7, under make with eight threads in the working tree; the
slice's sign-off run used four. Its trial tree stages and global routes ran
outside the flow with three or four threads. R19 ran the top's global route
under make on 7403f6d with eight threads in the working tree, and its
detailed route with eight threads outside make, from a worktree of that
commit in a build folder of its own, where the final stage, GDS, clock
report, flat timing, RC checks and the top's sign-off run (eight cores) also
ran from a worktree of cbf77cd; the slice trial ran outside the flow
with three to six threads on a copy of the project whose slice plan asks for
the option. R20 ran the top's ECO stage under make on b160838 (its routed database
from R19) with eight threads in the working tree, and the top from its grid
stage to global route on 71c8754's plan with six threads outside make, from
a worktree in a build folder of its own, where its detailed route was
started too; the top's final stage and clock report on the ECO's database
ran outside make with eight threads in another build folder. R21 ran its
three trials outside make with seven threads each, two side by side, each in
a build folder of its own, from R20's global route (scripts of a worktree of
71c8754, with each trial's change made by a script of its own); trial Y's
final stage, GDS, clock report and sign-off run ran from a worktree of
c07feed, whose build folder held the slice's own sign-off run. The top ran
under make on 4a8c972 from its floorplan to global route with eight threads
in the working tree, and its detailed route was started there. R22 ran
the top's detailed route under make (commit bdec31a) and its ECO stage
(7a53eac) with twelve threads in the working tree, and the slice's sign-off
run with three; the final stage, GDS, clock report and sign-off run of the
route without the ECO ran outside make with three threads, from a worktree
of 2f6ab6f whose build folder held a copy of the routed database and the
slice's sign-off run. R23 ran the top's ECO stage under make on 8b34121 (R22's routed
database) with eight threads and its final stage with twelve, in the
working tree; the slice's checks ran on R18's final slice, restored from a
copy after the slice's ECO had run again by mistake. R24 ran make on the working
tree of 256186d from an empty build folder with eight threads (the
slice's sign-off run with three); its trials ran from a worktree of that
commit with each trial's change, in build folders of their own, with six
(A, C) and four (B) threads, and its scratch sessions with two to four.
R25 ran the top's ECO stage and ``make signoff`` under make on the working
tree of 0baccdc with eight threads, on R24's build folder; its trials ran
from worktrees of 0baccdc with each trial's change, in build folders of
their own, with four to six threads, and its scratch sessions with two.
R26 ran make on the working tree of 01dd777 from an empty build folder with
eight threads (the slice's sign-off run with six), its bench and function
checks with three and four, and its scratch sessions with two to four.
R27's trials ran from a worktree on its own branch, in a build folder of
its own with copies of R26's placed databases, with eight threads (the
tree stages and the repair after them, trials A to C), six (trial D's
repair after the tree and its global route) and two to four (scratch
sessions); make ran the top in the working tree with eight threads, with
the slice's views held (``make -o``), and the slice's stages beside it with
eight.
R28 ran make in the working tree with twelve threads for the top (its
detailed route on b667c18, its ECO on 8394299), and the slice's ECO with
eight and its GDS, clock report, sign-off run and checks with three.
R29 ran make in the working tree from an empty build folder with eight
threads for the slice (its sign-off run three) and twelve for the top.
R30 ran make in the working tree of 70cee84 with twelve threads for the
top (eleven for its sign-off run), with the slice's databases and views
held (``make -o``), the project's checks with three threads and flat
timing and the IR sum with eight.

``signoff.csv`` holds the figures that ``signoff run --record`` writes; it
is a generated file. Its slice rows come from the slice's sign-off run
of R28 on the slice rebuilt in R27 (R18's layout figures; the bench and
power figures follow the mended RTL; R29's run of the rebuilt slice read
the same), and its top rows from the top's sign-off run of R30, on the
mended RTL.
