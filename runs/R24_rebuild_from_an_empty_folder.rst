R24: both levels rebuilt from an empty build folder, and three trials on the slice
==================================================================================

The machine was replaced before R24, and its build folder was empty. R24
ran make from synthesis on the working tree of commit 256186d (the flow
scripts of the stages before the ECO are those of 8b34121): the slice to
its final stage, views and sign-off run, and the top from synthesis to its
detailed route. It then read where the slice's slew misses come from, and
tried changes on copies of the rebuilt slice outside make: a slew and
capacitance margin in the global route stage's repair (trial A), the ECO's
edits judged on the global router's parasitics (trial B), and the same
with every unchanged net's wire kept (trial C). Thread counts: make eight
(the slice's sign-off run three), trials A and C six, trial B four, the
scratch sessions two to four.

The slice from an empty folder
------------------------------

``make slice-final slice-abstract THREADS=8`` took the slice from
synthesis to its final stage in about 82 minutes (global route 1,071 s,
detailed route about 29 minutes, ECO 1,572 s). Every figure equals the
earlier runs of the same RTL and plan:

.. code-block:: text

   cells: synth 30994 instances, 5732 flops, 191 clock gates, 1888 buffers, 4020 inverters, 6 macros, 0 SLVT
   timing: place WNS 60.1 ps TNS 0.0 ps
   timing: cts slow setup WNS -30.2 ps TNS -395.3 ps hold WNS 10.0 ps TNS 0.0 ps
   timing: global_route WNS -63.9 ps against a margin of 15 ps
   route: 20406 5688 5043 629 196 53 47 41 41 3 2 2 0
   check: 5_route.slow 855 slew, 0 capacitance, 0 fanout violations
   timing: eco_repair slow setup WNS -48.2 ps TNS -159.0 ps hold WNS 19.6 ps TNS 0.0 ps
   stage: 796 nets touched, wires of 0 destroyed here, 856 nets without wires
   eco route: 4344 950 718 487 317 240 188 177 168 85 3 3 0
   timing: 5_eco.slow default setup WNS -78.5 ps TNS -382.3 ps hold WNS 21.8 ps TNS 0.0 ps
   timing: 5_eco.fast default setup WNS 123.9 ps TNS 0.0 ps hold WNS 1.0 ps TNS 0.0 ps
   cells: final 87621 instances, 5732 flops, 191 clock gates, 10832 buffers, 4108 inverters, 6 macros, 2020 SLVT
   clock: 6_final slow, clk: 5732 flops from 399.2 to 584.8 ps, mean 498.7 ps, skew 185.6 ps

(placement R15, the tree and global route R15, the ECO R17, the final stage
and clock report R18). The ECO's router stopped once on the bypass beat
register's scan enable pin (DRT-1231), the kind of stop that the ECO
script's comment records on R15, and ended clean after its reroute. The final clock report fails at every corner as before
(skew 185.6 ps, insertion 584.8 ps and clock pin slew 100.4 ps at SS).

``make slice-signoff THREADS=3`` (about 50 minutes):

.. code-block:: text

   SIGNOFF OPEN vfu_slice (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with R18's figures (setup -78.5 ps on 11 of 12,857 endpoints, 858 pins
over 200 ps of slew at SS, port skew 58.5 ps, clock pin slew 91.0 ps at
TT); ``runs/signoff.csv`` came out unchanged. ``make rc-check-slice``
read 47.6% of nets within 10% (against 90%) and rejected its bad case;
``make grt-check-slice`` read -63.9 ps at global route and -78.5 ps
extracted, with the one endpoint of R23 that met 15 ps and fails
extracted, and rejected its bad cases.

The top from an empty folder
----------------------------

``make top-route THREADS=8`` (started once the slice's views were written)
gave R18's figures again through the tree and R21's at global route:

.. code-block:: text

   cells: synth 41884 instances, 8849 flops, 283 clock gates, 2854 buffers, 5733 inverters, 8 macros, 0 SLVT
   timing: place WNS -65.4 ps TNS -441.2 ps
   timing: cts slow setup WNS -99.7 ps TNS -4922.2 ps hold WNS 9.5 ps TNS 0.0 ps
   timing: global_route slow setup WNS -50.1 ps TNS -705.4 ps hold WNS -4.5 ps TNS -4.5 ps
   timing: global_route fast setup WNS 152.8 ps TNS 0.0 ps hold WNS -9.2 ps TNS -9.2 ps

The slices lead the top's flops by 436.1 to 458.3 ps at the tree stage, as
in R18. The global route stage then failed after it had written its
database: its script in the working tree was replaced by trial A's while
the stage ran, and openroad went on reading the new file's tail after the
old script's last line (``can't read "design_margin"``). The old script
had run to its end, so the database stands; the script was put back, and
``make top-route`` started the detailed route from it without running the
global route again.

Its detailed route under make (about three hours) repeated R22's to the
marker, iteration by iteration (38686 12204 11052 ... 202 143 110), and
ended at 110 router violations with -50.1 ps at the route stage's
estimate. ``make top-eco THREADS=8`` then ran the ECO of commit 6a34537
(the top's plan asks for neither new option), whose edits repeated R23's
(1,154 cells added, 307 resized, 234 swapped in place, 3,035 nets
touched, -94.9 ps at SS in the edit session), and for the first time
listed where the incremental global route sends the rerouted nets:

.. code-block:: text

   route: 3035 rerouted nets measured, 192 with guides over twice their pins' half perimeter and 20 um, 0 without guides
   route: detour addr_line\[509\] guides 610.5 um, pins' half perimeter 50.0 um, pins' centre (28.3, 413.1)
   route: detour addr_line\[510\] guides 572.3 um, pins' half perimeter 59.7 um, pins' centre (28.1, 417.4)
   route: detour addr_line\[517\] guides 515.9 um, pins' half perimeter 60.1 um, pins' centre (32.7, 418.7)
   route: detour net42340 guides 477.7 um, pins' half perimeter 103.9 um, pins' centre (27.3, 346.9)
   route: detour _19721_ guides 385.9 um, pins' half perimeter 74.2 um, pins' centre (33.4, 393.4)
   route: detour net59556 guides 367.6 um, pins' half perimeter 27.6 um, pins' centre (19.2, 419.7)

All twenty longest lie at x = 18 to 52 um, the west strip and the slices'
west edges, fifteen of them at y = 393 to 427 um; their guides run 350
to 611 um for pins 26 to 104 um apart, up to fourteen times the pins'
spread. These are the nets (``addr_line[517]``, ``_19721_``) whose
capacitance R23 saw grow three to six times after the reroute. The ECO's
reroute was still running at the end of the session, so R24 has no
routed or extracted figure for it.

Where the slice's slew misses come from
---------------------------------------

In two scratch sessions, the slew at every input pin of the slice was read
at the slow corner on the global route's estimate (the routes read back
from the stored guides of ``5_global_route.odb``) and on the extracted
route (``5_route.odb`` with the ECO's extraction of it):

- At global route, after the stage's repair, 66 input pins are over 200
  ps, the worst 569 ps at ``u_return_queue.bypass_beat[2]`` (an INVx2 that
  drives that flop and both low queue banks' ``wd_in[2]``). The stage's
  ``repair_design`` had found 223 slew misses and buffered them before
  timing repair, which then removed 41 buffers and resized 297 cells;
  no repair of slew runs after it.
- Extracted, 754 input pins are over 200 ps. At global route those pins
  had read 171 to 199 ps (5th to 90th percentile): they are the nets that
  the repair left just under the limit. Over 15,004 pins above 120 ps,
  extracted slew over estimated slew is 0.985 at the median, 1.15 at the
  95th percentile and 1.23 at the 99th.

So the misses come from repairing to the limit itself on an estimate that
reads up to a quarter low, and from timing repair undoing some of it.

Trial A: a margin on the global route stage's slew repair
---------------------------------------------------------

A copy of the flow ran the global route stage on the rebuilt slice's
``4_cts.odb`` with ``repair_design -slew_margin 20 -cap_margin 20`` before
timing repair, and the same again after it (20% covers the 99th percentile
of the ratio above), then the route stage and the ECO stage, with six
threads:

.. list-table::
   :header-rows: 1

   * - 
     - the rebuilt slice (make)
     - trial A
   * - slew repair at global route
     - 223 misses, 434 buffers in 223 nets
     - 997 misses (against 160 ps), 1,506 buffers in 774 nets; after timing repair 52, 81 buffers in 51 nets
   * - instances at global route
     - 42,556
     - 43,725
   * - setup at global route (SS)
     - -63.9 ps, TNS -417.6 ps
     - -62.9 ps, TNS -648.5 ps
   * - detailed route
     - 0 violations after 12 iterations
     - 2 violations after 20 (the stage's cap)
   * - extracted route, setup (SS)
     - -93.4 ps, TNS -854.7 ps
     - -96.3 ps, TNS -866.0 ps
   * - extracted route, hold (FF)
     - -9.2 ps
     - -15.6 ps
   * - extracted route, slew misses SS / FF
     - 855 / 60
     - 38 / 18
   * - ECO's edit session (SS)
     - -48.2 ps, 796 nets touched
     - -76.9 ps, 895 nets touched
   * - ECO's reroute
     - 0 violations after 12 iterations
     - 185 violations after 12 iterations
   * - after the ECO, extracted (SS setup / FF hold)
     - -78.5 ps / +1.0 ps
     - -95.0 ps / +9.9 ps

The margin takes the slew misses after extraction from 855 to 38 at
comparable setup, but the 1,169 more cells leave the route denser: the
route stage needs 20 iterations and keeps two violations, and the ECO's
reroute does not converge within its twelve. The flow does not take the
margin: it would trade the electrical misses for routing ones. Where the
buffers went (the beat's write fan-out across the queue channel is the
likely place) and room for them were not examined.

Trial B: the ECO judged on the global router's parasitics
---------------------------------------------------------

Commit 256186d lets a plan estimate the nets that the ECO touches from the
global router's routes, updated after each edit, in place of placement
estimates. A scratch session that read the stored guides back
(``global_route -start_incremental``) and repaired on them stopped on the
first net that ``repair_design`` added:

.. code-block:: text

   [ERROR GRT-0183] Net net22454: heap underflow during 3D maze routing.

so the trial's copy of the ECO script runs a full ``global_route`` (after
``pin_access``) in the edit session before ``-start_incremental``; a full
global route there leaves every wire in place (checked: 0 nets without
wires after it); commit 6a34537 adds that route to the flagged path. On
the rebuilt slice's ``5_route.odb``, with four threads:

.. list-table::
   :header-rows: 1

   * - 
     - ECO under make (placement estimates)
     - trial B (global route estimates)
   * - edit session setup (SS)
     - -48.2 ps
     - -65.6 ps
   * - nets touched / nets without wires
     - 796 / 856
     - 742 / 1,448
   * - reroute
     - 0 violations after 12 iterations
     - 50 violations after 12
   * - extracted after the reroute, setup (SS)
     - -78.5 ps, TNS -382.3 ps
     - -68.0 ps, TNS -395.7 ps
   * - hold (SS / FF)
     - +21.8 / +1.0 ps
     - +19.6 / +7.8 ps
   * - slew misses (SS)
     - 858
     - 845

On the global router's parasitics, the edit session's figure is within
2.4 ps of the extracted result (30.3 ps under make), and the result is
10.5 ps better on setup. But the edits left 1,532 nets that kept their
pins and cells without wires (61 under make), found by comparing each
net's pins, cells and wire in ``5_route.odb`` and the edited database, so
the reroute was 1.7 times as large and ended with 50 violations. The same
edit session run again with a count of nets without wires around each
repair (four threads) shows where: none before the edits, 1,042 after
the first setup repair (sizing and Vt swap alone; 242 cells were resized
in the whole ECO), 1,184 after the second with its skew buffers, 1,335
after hold repair and 1,397 at the end. So the sizing's trial moves,
judged on the global router's routes, destroy the wires of the nets that
they try, also where a move is undone. Neither plan asks for the option.

Trial C: the same, with every unchanged net's wire kept
-------------------------------------------------------

The ECO script now lets a plan take every net's wire off its net before
the edits and put it back afterwards on each net that kept its pins and
cells (commit 6a34537, ``plan(eco_keep_wires)``). Taken off after the
session's global route, the resizer's first update of the routes stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   [WARNING EST-0165] Exception during parasitic update: GRT-0232.

Taken off before it, the ECO ran through on the rebuilt slice's
``5_route.odb`` with both options, with six threads:

.. code-block:: text

   stage: wires of 41416 nets taken off for the edits
   timing: eco_repair slow setup WNS -62.4 ps TNS -249.6 ps hold WNS 23.4 ps TNS 0.0 ps
   stage: wires put back on the nets that kept their pins and cells, 633 dropped
   stage: 752 nets touched, wires of 0 destroyed here, 752 nets without wires
   eco route: 13507 2774 1943 1184 904 678 498 444 288 252 102 79 32
   timing: 5_eco.slow default setup WNS -64.8 ps TNS -397.3 ps hold WNS 22.9 ps TNS 0.0 ps
   timing: 5_eco.fast default setup WNS 122.9 ps TNS 0.0 ps hold WNS 6.9 ps TNS 0.0 ps
   check: 5_eco.slow 833 slew, 0 capacitance, 0 fanout violations

Only the touched nets went back to the router, the edit session's figure
is again within 2.4 ps of the extracted one, and setup ends 13.7 ps better
than under make (-64.8 against -78.5 ps), with hold at +6.9 ps at FF. But
the reroute's first iteration stood at 13,507 violations against 4,344
under make with more nets to route (856), and it ended at 32 after twelve
iterations. The guides of the touched nets come from a global route of
every net in the edit session, which knows nothing of the wires in place;
that this causes the harder reroute is likely but was not checked.
Neither plan asks for the options yet.

The ECO's new detour list ran in both ECOs of the slice: 742 rerouted nets
measured in trial B, 4 of them with guides over twice their pins' half
perimeter and 20 um, the longest 29.6 um for pins 14.5 um apart.

Not done in this run
--------------------

- The top's ECO ran its edits but its reroute did not finish in R24;
  the top's final stage and sign-off run did not run, nor
  ``flat-timing``, ``final-check``, ``scan-sim-top`` and ``ir-sum``, so the
  top's ``tool:`` row for IR drop was not tried again.
- Trial A's layout was not taken through the final stage or a sign-off
  run; where its buffers went was not examined.
- The option of trial B was not tried at the top.

The next work, from what this run showed:

- Slew: room for the repair's buffers (or a change at the beat's write
  fan-out) so that a margin can be taken without losing the route.
- The top's ECO: the incremental global route's detours of up to 611 um
  in the west strip around y = 390 to 430 um (among them the
  ``addr_line`` bits), which need room there or guides held near the
  pins.
- The ECO: guides for the touched nets that respect the wires in place
  when the edits are judged on the global router's parasitics (trial C
  kept every unchanged wire and gained 13.7 ps, but left 32 violations),
  and then the same at the top, where R23's reroute lost 317 ps to longer
  nets.
