Geyser-VFU implementation
=========================

Geyser-VFU is built in two levels from one set of scripts. The slice
``vfu_slice`` is synthesized, floorplanned and placed on its own, and its
abstract and timing views then stand for each of the eight instances
``u_slice_0`` to ``u_slice_7`` in the top ``geyser_vfu``. Synthesis runs
through OpenROAD-flow-scripts. Every later stage is a Tcl script of the
project, run in ``openroad``, that reads the previous stage's database and
writes its own under ``build/<level>/``.

Running the flow
----------------

The targets are in ``flow/flow.mk``, which the root ``Makefile`` includes.
Each stage is redone only when the content of one of its inputs changes: a
stage keeps a signature (``build/<level>/<stage>.sig``) of its scripts, its
settings, the SDC and the previous database, and the signature file is
rewritten only when the hash differs. Logs go to ``build/<level>/logs/`` and
reports and pictures to ``build/<level>/reports/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - ``slice-setup``, ``top-setup``
     - technology set-up, ``build/<level>/setup/``
   * - ``slice-synth``, ``top-synth``
     - netlist ``build/<level>/1_synth.v``
   * - ``slice-floorplan``, ``top-floorplan``
     - ``2_floorplan.odb`` (outline, scan flops), ``2_pins.odb``, ``2_macros.odb`` (macros, rows, taps)
   * - ``slice-pdn``, ``top-pdn``
     - ``2_pdn.odb``
   * - ``slice-place``, ``top-place``
     - ``3_global.odb`` (global placement, scan chains), ``3_repair.odb``, ``3_place.odb``
   * - ``slice-cts``
     - ``4_tree.odb`` (clock tree, SRAM clocks), ``4_cts.odb`` (repair after
       the tree) and the clock report ``reports/4_cts.clock.rpt``
   * - ``slice-route``
     - ``5_global_route.odb`` (global route, repair), ``5_route.odb``
       (detailed route, antenna repair)
   * - ``slice-final``
     - ``6_final.odb`` (fill), ``6_final.v``, ``6_final.def``,
       ``6_final.sdc``, ``6_final.spef``, ``6_final.gds``, the clock report
       ``reports/6_final.clock.rpt``
   * - ``slice-abstract``
     - ``build/vfu_slice/abstract/``: ``vfu_slice.lef`` and one Liberty view a
       corner, from the slice stage that ``SLICE_VIEW_STAGE`` names
   * - ``slice-signoff``
     - ``signoff run signoff/vfu_slice.toml`` on the routed slice, into
       ``build/signoff/vfu_slice/``
   * - ``floorplan-check``
     - the floorplan and scan check of the placed levels, and its bad-input case

``THREADS`` (default 4) sets the thread count of every ``openroad`` run and of
synthesis. ``SLICE_RTL``, ``TOP_RTL``, ``SLICE_SDC`` and ``TOP_SDC`` name the
inputs and default to ``rtl/slice``, ``rtl/top`` and the two ``flow.sdc``
files. ``top-floorplan`` needs the slice views, so it runs the slice through
placement first.

The flow stops with an error on:

- a name in the SDC that matches nothing (the ``read_sdc`` log is searched),
- an unconstrained endpoint, a missing clock or a combinational loop
  (``check_setup`` after the floorplan and after detailed placement),
- a macro that is unplaced, off the manufacturing grid, outside the core or
  overlapping another,
- a supply pin that the grid does not reach (``check_power_grid`` on ``VDD``
  and ``VSS`` after the grid and after placement),
- a port without a place, or a pin group that does not fit its span,
- illegal placement (``check_placement``),
- global route overflow, or setup or hold slack after repair at global route
  below -70 ps (the slice) or -90 ps (the top, whose plan sets
  ``route(start_slack)``), which stops the flow before detailed routing,
- a clock tree outside the limits of its clock report,
- a cell without layout in the GDS, other than the SRAM macros, whose kit
  views have none.

Floorplan check
---------------

``make floorplan-check`` runs ``tests/floorplan/check.tcl`` in ``openroad``.
It holds each level's settings (``flow/<level>/plan.tcl`` and the technology
set-up) and each placed database (``build/<level>/3_place.odb``) to these
targets. The slice must be placed. The top's database is checked only when it
exists, and its settings always.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - target
   * - macros
     - four ``fakeram7_64x256`` and two ``fakeram7_128x64`` in the slice,
       eight ``vfu_slice`` at the top, all in R0 or MY and fixed
   * - keep-outs
     - a halo of at least 1 um in the settings, and no cell inside any halo
   * - pins
     - each port on its interface's edge, no pin above the level's top
       layer
   * - layers
     - signal routing up to M6 in the slice and M7 at the top, slice supply
       pins on M6
   * - utilization
     - slice 48%, within 4 points
   * - scan
     - no plain flop, every chain complete from ``scan_in`` to ``scan_out``
       (40 at the top, through the slices) and every flop on a chain
   * - Vt
     - SLVT at most 28% of the instances
   * - top
     - outline 1:2, the slices in one column from ``u_slice_0`` at the north,
       channels of at most 12 um

The same run then reads ``tests/cases/floorplan_rotated_macro/plan.tcl``, a
copy of the slice settings with one queue macro in R90, and must reject it.
The run ends with a line of the form ``N passed, N failed`` and fails when
any check fails or the bad case is accepted.

Technology set-up
-----------------

``flow/setup/technology.tcl`` asks the installed ASAP7 platform for its own
values (through the platform's make variables) and narrows them. It writes
``technology.tcl`` for the ``openroad`` stages and ``synth.mk`` for
synthesis. Nothing from the kit is copied into the repository.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - setting
   * - signal layers
     - slice M2 to M6, top M2 to M7 (cells use M1)
   * - clock layers
     - from the platform's lowest clock layer (M4) to the level's top layer
   * - supply layers
     - slice M1, M2, M5, M6; top M1, M2, M7, M8, M9
   * - don't-use
     - the platform's list (``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``), plus
       ``DFFHQx4``, which has no scan twin, and ``DFFASRHQNx1``, so that an
       asynchronous reset fails synthesis
   * - Vt
     - LVT everywhere; SLVT only in setup repair, at most 28% of the
       instances; RVT only as the SDC's port driver model
   * - clock tree
     - ``BUFx4``, ``BUFx8`` and ``BUFx12`` in LVT, root ``BUFx12``
   * - hold repair
     - ``BUFx2``, ``BUFx3`` and ``BUFx4`` in LVT, and the kit's delay cells
       ``HB1xp67`` to ``HB4xp67`` in LVT, which the platform's list bars
       elsewhere
   * - scan flops
     - ``DFFHQNx1``, ``x2``, ``x3`` and their twins ``SDFHx1``, ``x2``, ``x3``
   * - fill
     - the platform's fill and decap cells in LVT and SLVT
   * - stream
     - the kit's cell GDS of LVT and SLVT, the platform's KLayout technology
       file and its list of cells allowed to stay empty (the SRAMs)
   * - extraction
     - the platform's OpenRCX rules

The SLVT share is reported by every placement and held to 28% by the
floorplan check. RVT gives no timing and little leakage at this stage, so its
libraries are loaded only for the port driver that the SDC names.

Synthesis
---------

Synthesis uses the slow corner (``CORNER = WC``) and the ``read_slang``
front end, flat. The kit's adder map is left empty and Yosys's own ABC
mapping is skipped (``SYNTH_ARGS = -noabc``), so that the Liberty-aware ABC
run maps every adder for delay at 1.0 GHz. The don't-use list goes on make's
command line, because the platform overwrites the variable.

``flow/synth/vfu_clock_gate.sv`` replaces the RTL model of the clock gate
in synthesis. It instantiates ``ICGx1_ASAP7_75t_L`` with ``CLK``, ``ENA``,
``SE`` (the gate's ``test_enable``) and ``GCLK``, so the latch model never
reaches mapping. At the top the slice is a black box.

Scan
----

The floorplan stage replaces every ``DFFHQN`` flop by the ``SDFH`` flop of
the same drive, with ``SE`` on ``scan_en``. Until the chains are stitched,
each ``SI`` is held on the flop's own output. After global placement the
level's own flops are stitched by location, one clock to a chain, and each
chain takes an equal share of the flops in a band of the die. In the slice,
where a chain starts and ends on the west edge, it runs east along the
band's lower half and back west along its upper half. At the top, where it
starts on the north edge and ends on the south edge, it runs straight down
its band. No chain ends on a synchroniser's first stage. ``SDFH`` has only
``QN``, so each chain inverts at every flop.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - level
     - chains
     - flops
   * - ``vfu_slice``
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - all, on ``clk``
   * - ``geyser_vfu``
     - 32 to 38
     - the top's ``clk`` flops
   * - ``geyser_vfu``
     - 39
     - the top's ``ring_clk`` flops

Chains 0 to 31 run through the slices, as the top's RTL connects them.

Slice floorplan
---------------

Data flows from east to west. The beat enters on the east edge, where its
input registers sit, and the four 64x256 queue macros follow as two facing
pairs. The pair nearest the east edge holds the low half of the beat. In each
pair bank 0 is in MY and bank 1 in R0, so their M4 pins face each other
across a channel, 20.5 um wide for the low pair and 14 um for the high pair,
which holds the write fan-out, the bank select and the merge input
register. The two pairs stand back to back. West of the queue
come the crossbar and staging, then conversion and the output registers, with
the two descriptor macros (MY, pins facing east) and the address generators
near the west edge. An 11 um column west of the descriptor macros holds the
dispatch and writeback port registers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - outline
     - 291.60 x 69.12 um (256 rows of 0.27 um, 248 of them in the core)
   * - core
     - 1.08 um inside the outline on every side
   * - keep-out around each macro
     - 2.0 um, the rows are cut there
   * - queue macros (33.25 x 46.80 um)
     - at x = 108.216 (MY), 155.466 (R0), 189.378 (MY), 243.108 (R0), on the
       south edge of the core
   * - descriptor macros (16.72 x 21.60 um)
     - at x = 11.988 (MY), y = 10.80 and 36.45
   * - east margin for the beat registers
     - 14.2 um

The outline follows from the utilization target and the top's aspect ratio.
The rows must hold the placed cell area at about 48%. The first placement of
the full RTL (5,877 flops) took 5,351 um2 of cells. With the macros and their
keep-outs covering about 8,330 um2 of core, the core must then be about
19,400 um2. The top is twice as tall as wide, with two 20 um strips, seven
12 um channels and two margins of about 13 um, so the slice width W and
height H must satisfy 8H + 7 x 11.88 + 27 = 2 (W + 40), that is W = 4H + 15.
The nearest pair on the row and site grid is 291.60 x 69.12 um, which gives
11,054 um2 of rows. The plan's 256 x 60 um slice would have held about
6,400 um2 of rows, 84% full.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - interface
     - edge
     - layer
     - span (um from the south or west corner)
   * - ``beat_data[255:0]``
     - east
     - M4
     - 1.6 to 33.2
   * - ``beat_valid``, ``beat_fill``, ``beat_slot``, ``merge_*``
     - east
     - M4
     - 33.4 to 35.9
   * - ``beat_data[511:256]``
     - east
     - M4
     - 36.1 to 67.6
   * - ``wbout_data``, ``wbout_mask``
     - west
     - M4
     - 1.6 to 31.0
   * - ``rst_n``, ``scan_*``, ``wbcmd_*``
     - west
     - M4
     - 31.3 to 35.0
   * - ``disp_*``
     - west
     - M4
     - 35.3 to 67.6
   * - ``addr_*``
     - north
     - M5
     - 20 to 105
   * - ``notice_*``
     - north
     - M5
     - 107 to 125
   * - ``clk``
     - north
     - M5
     - 144 to 148

Pins are spread evenly over the free tracks of their span, lowest bit first,
and skip the tracks under the M5 supply straps.

Top floorplan
-------------

The eight slices stand in one column in R0, ``u_slice_0`` at the north, with
channels of 11.88 um (44 rows). The west strip holds the port registers, the
front end, the coalescer and the writeback assembly, the east strip the L1
registers, the credit logic, the merge sequencer and the beat trunk.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - outline
     - 331.56 x 663.12 um (1:2)
   * - west and east strips
     - 19.98 um each
   * - north and south margins
     - 13.50 um each
   * - slice k lower edge
     - y = 13.50 + (7 - k) x 81.00 um, x = 19.98 um
   * - keep-out around each slice
     - 1.08 um

The lanes of slice k (``op_index`` and ``wb_data`` bits 128k to 128k+127 and
``wb_mask`` bits 4k to 4k+3) have their west pins at slice k's height,
writeback in the lower half and operands in the upper half, as inside the
slice. ``clk``, ``rst_n``, ``op_valid``, ``op_ready``, ``op_instr``,
``wb_valid`` and ``wb_dest`` sit on the west edge at the middle channel. The
L1 request and the return control sit on the east edge at the middle channel,
with ``l1rsp_data`` split into the 55 um below and above it. ``scan_en``,
``scan_in`` and the ring inputs are on the north edge, ``scan_out`` and the
ring outputs on the south edge.

Power grid
----------

There is one supply, ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - level
     - layer
     - shapes
   * - slice
     - M1, M2
     - rails on every row, 18 nm
   * - slice
     - M5
     - straps 0.12 um wide at a pitch of 5.4 um, VDD and VSS 72 nm apart, reaching the SRAMs' M4 rails through a macro grid
   * - slice
     - M6
     - straps 0.288 um wide at a pitch of 5.4 um, which are the slice's supply pins
   * - top
     - M1, M2
     - rails in the strips, channels and margins
   * - top
     - M7
     - straps 0.544 um wide at a pitch of 21.6 um, joined down to the rails and to the slices' M6 straps
   * - top
     - M8, M9
     - a mesh of 1.6 um straps at a pitch of 21.6 um over the whole die, with the supply pins on M9

At the top, the M6 to M7 cuts use a pitch of 0.078 um and the M8 to M9 cuts
0.114 um, which the kit's spacing rules need.

Clocking
--------

Placement times the clock as ideal, with the SDC's 30 ps setup uncertainty
and 5% derates. Clock wires are estimated on M5
(``set_wire_rc -clock -layer M5``) rather than with the platform's average,
because the tree is routed there.

The tree is built in ``flow/scripts/tree.tcl`` with the slow corner alone,
because the tree builder finds no layout for the dummy loads of a second
corner's libraries (CTS-0118). It uses the set-up's ``BUFx4`` to ``BUFx12``
buffers, with ``BUFx12`` at the root, and the options in
``flow/stages.tcl``. The clusters are kept small (10 sinks within 20 um, and
two clock gates within 20 um), because the clock gates of the input
registers take their enable from a port, and every ps by which a gate's clock
runs ahead of its flops comes out of that port's 270 ps. The tree gets no
non-default rule on its root nets. With the rule, global route spent over 30
minutes dropping it net by net and did not finish.

The SRAM clock pins are taken off the clock net before the tree is built.
Each is then driven by a ``BUFx4`` of its own beside the macro, whose input
is moved from tree net to tree net until the macro's clock arrives 60 to
100 ps ahead of the mean arrival at the flops. The macros need 50 ps of
input hold, which the early clock gives without buffers on their inputs, and
the read path gains the same time. The buffer keeps the macro's 25 fF clock
pin off the tree.

Repair after the tree (``flow/scripts/cts.tcl``) loads the slow and the
fast corner together. The SDC is read again once the tree exists
(``clock_tree_built`` is set), so that the port budgets count from the
tree's mean arrival. Setup is repaired first, then hold at both corners with
the set-up's hold cells alone. Every slice input needs a few hold buffers,
because the top launches at the mean clock arrival and the early and late
derates of 5% open about 40 ps on an insertion delay of 400 ps. Hold repair
may therefore add up to 40% of the instances in buffers.

Clock report
------------

``flow/scripts/clock_report.tcl`` reads a stage (``4_cts``, or ``6_final``
with its SPEF) at one corner a session and reports the spread and the latest
arrival of the flops, the worst slew at the clock pins of the flops, gates
and macros, the worst slew at the inputs of the tree's buffers, and each
SRAM's lead over the mean flop arrival. The figures are held to the limits in
``flow/stages.tcl``. The same session then applies the limits of
``tests/cases/clock_tight_skew/limits.tcl`` (1 ps of skew), which no tree
meets, and fails unless they are rejected.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - limit
     - slow
     - fast
     - typical
   * - spread of the flops
     - 100 ps
     - 80 ps
     - 90 ps
   * - latest flop
     - 500 ps
     - 350 ps
     - 400 ps
   * - clock pin slew
     - 60 ps
     - 60 ps
     - 60 ps
   * - SRAM lead
     - 60 to 100 ps
     -
     -

Routing
-------

Global route (``flow/scripts/global_route.tcl``) uses the set-up's layers:
signals on M2 to M6 in the slice and on M2 to M7 at the top, clocks on M4 to
M6 in the slice, and the top's clock nets on M6 and M7
(``plan(clock_layers)``). It holds back 10% of the tracks on M2 to M6. The
platform's 25% left 1,769 overflows above the slice's queue that the router
could not clear. Global placement also keeps the cell density of
the strip above the queue macros at 50% (``plan(sparse_regions)``), because
every east-west wire that does not cross the macros on M6 passes there.
After routing, slew and capacitance are repaired, then setup to the stage
margin and hold, each followed by an incremental route. The stage saves a
picture of the congestion, ``reports/<level>.global_route.png``, also when
global route fails, and stops when setup or hold slack is below -70 ps at
the slice or -90 ps at the top.

Detailed route (``flow/scripts/route.tcl``) follows the global route's
guides on the same layers. Antennas are checked after it and repaired, with
another detailed route, for up to three rounds. ASAP7's technology LEF has no
antenna rules, so the check finds nothing. The router's remaining violations
are counted from ``reports/route.drc.rpt``.

The post-route ECO (``flow/scripts/eco.tcl``) extracts the routed database,
repairs it on the extracted parasitics, routes the nets that it touched
again, and keeps the routed database where its result is worse. It writes
``5_eco.odb``, which the final stage reads. A level whose plan sets
``plan(eco) 0`` takes its routed database as ``5_eco.odb`` unchanged; the
top's plan does so.

Final views
-----------

The final stage (``flow/scripts/final.tcl``) fills the rows with the
set-up's fill and decap cells of both Vts in use, since the filler needs one
of each Vt beside its cells, connects their supply pins,
writes ``6_final.odb`` and its DEF, and writes the netlist without the cells
that have no timing view (fill, decap and taps). It then extracts the
parasitics with the platform's OpenRCX rules into ``6_final.spef`` and times
the slow and fast corners on them. ``flow/scripts/gds.py`` streams the DEF
through KLayout with the platform's layer map, reading every LEF by its full
path, and replaces each cell by its layout from the kit's GDS of the two Vts
in use. The SRAM macros have no layout in the kit and stay empty, as the
platform allows (``GDS_ALLOW_EMPTY``).

The slice views for the top are written one corner a session, from the
flow's SDC without its driving cells. ``SLICE_VIEW_STAGE`` names the slice
database that they come from. It is ``3_place`` (estimated wires, ideal
clocks) until the routed slice closes, and ``6_final`` then takes the routed
slice with its extracted parasitics and its tree.

Stage margins
-------------

Each stage that repairs timing works to a setup margin above zero slack,
which covers what the stage cannot yet see. The margins are set in
``flow/stages.tcl``. Hold is repaired after the tree and at global route
with a margin of 10 ps at both corners, because the slice is timed alone
here, and hold inside a block reads 4 to 6 ps worse when the top is timed
flat.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - stage
     - margin
     - reason
   * - placement repair
     - 60 ps
     - no clock tree (about 30 ps of skew), wires estimated from placement
       (about 20 ps on long nets) and legalisation still to come
   * - repair after the tree
     - 30 ps
     - wires still estimated from placement, and global route's detours
       cost about 20 ps on the long nets
   * - global route
     - 15 ps
     - detailed routing's vias and jogs and the coupling that extraction
       adds, about 10 ps on the long nets

Placement settings
------------------

Both levels place timing-driven, the slice at a target density of 0.62 and
the top at 0.40. Only the slice places routability-driven as well, because the top's congestion is the beat
trunk's wiring, which inflating cells cannot relieve.

Timing repair after global placement first removes the placer's buffers and
rebuilds every high-fanout net as a tree, with a fanout limit of 20, because
the placer's own buffering turns nets such as ``scan_en`` into long chains.
It also buffers every wire longer than 160 um, just above the 151 um below
which the resizer warns that repeaters add delay, so that the long top-level
nets (scan and ring ports, the beat trunk) are repaired before they are
timed. Setup repair then
works to the placement margin, with SLVT allowed.
