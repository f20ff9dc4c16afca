R17: the slice's post-route ECO
===============================

The ECO stage (``flow/scripts/eco.tcl``, ``make slice-eco``) was run on
R15's routed slice (``5_route.odb``, 0 router violations), first with four
threads in a copy of the slice's build folder, then under make with eight
threads in ``build/`` on commit 3a44278, which gave the same figures in
24.5 minutes. It reads the routed
database and saves ``5_eco.odb``; the final stage still reads
``5_route.odb``, so the slice's GDS, views and sign-off figures remain
R15's.

The stage
---------

The stage runs three kinds of openroad session. The first extracts
``5_route.odb`` and times it one corner a session, as sign-off does, and at
the end does the same for ``5_eco.odb``. The edit session repairs setup by
sizing and Vt swap, puts a clock buffer ahead of failing capture flops
where their own outputs and input hold leave room, repairs hold, and
mends the endpoints that hold repair leaves with a delay cell, all inside
``global_route -start_incremental`` and ``-end_incremental``; it writes
``5_eco_edited.odb``. The route session reads that database and runs
``detailed_route`` and the antenna rounds. When the router stops on a pin
without access (DRT-1231) on a net that the ECO did not touch, the stage
destroys that net's wires in the edited database and starts a new route
session.

The route converged only with the detailed route in a session of its own.
Retried in the session that had made the edits, it stalled:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - attempt
     - router violations per iteration
     - outcome
   * - route in the editing session, after DRT-1231
     - 5,929, 2,535, 2,303, 2,072, 1,902, 1,825, 1,773, 1,762, 1,753,
       1,670, 1,623, 1,588, 1,587, 1,587, 1,587
     - stopped after 30 minutes
   * - route in a session of its own
     - 4,344, 950, 718, 487, 317, 240, 188, 177, 168, 85, 3, 3, 0
     - clean, 21 minutes

The first route session of the clean run stopped on DRT-1231 at
``u_return_queue.bypass_beat[217]/SE``, a scan enable that the ECO did not
touch, and cost about 6 minutes. The whole stage took 32.6 minutes with
four threads, with 7.5 GB per session at most.

Figures
-------

Extracted, one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, slice
     - R15 ``5_route``
     - R17 ``5_eco``
   * - setup slow, WNS / TNS
     - -93.4 / -854.7 ps
     - -78.5 / -382.3 ps
   * - hold slow
     - +8.7 ps
     - +21.8 ps
   * - setup fast
     - +111.4 ps
     - +123.9 ps
   * - hold fast, WNS / TNS
     - -9.2 / -17.1 ps
     - +1.0 / 0.0 ps
   * - slew violations, slow / fast
     - 855 / 60
     - 858 / 60
   * - capacitance violations
     - 0
     - 0
   * - router and antenna violations
     - 0 / 0
     - 0 / 0

The edits added 117 cells (17 clock buffers ahead of capture flops and 30
hold cells among them) and resized 263; 796 nets were touched.

Open
----

- Setup misses by 78.5 ps on the same cone as in R15
  (``wbcmd_buffer_q[0]`` to ``g_convert[3].u_converter.value[12..15]``).
  The edit session read -48.2 ps on the placement estimate of the touched
  nets, and the routed data arrives 48 ps later, while the clock buffers
  gained about 17 ps. A second round on the extracted result, or more
  margin in the first, is needed.
- Fast hold is met by 1.0 ps, under the 10 ps margin.
- Slew is not repaired. ``repair_design`` in the edit session buffered 208
  nets, and with those to reroute the router stood at 7,862 violations at
  60% of its first iteration, so it was left out.
- The final stage does not take ``5_eco.odb`` yet.
