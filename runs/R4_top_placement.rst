R4: top placement at 1.0 GHz
============================

The top was placed on an outline of 331.56 x 663.12 um (1:2) with the eight
slices in one column, channels of 11.88 um and strips of 19.98 um, timed
through Liberty views of the placed slice (``make top-place``).

.. code-block:: text

   timing: global WNS -1012.3 ps TNS -208861.7 ps
   timing: repair WNS -727.3 ps TNS -186359.4 ps
   timing: place WNS -790.4 ps TNS -198630.3 ps
   instances 62023  flops 8515  clock_gates 283  buffers 15067  taps 11389

486 endpoints fail:

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - unit
     - endpoints
     - worst (ps)
     - path
   * - coalescer
     - 248
     - -790
     - ``pending`` through pick, select, compare and clear back to
       ``pending``: 47 stages, 29 of them repeaters (723 ps), since the unit
       spreads about 250 um along the 20 um west strip
   * - front end
     - 25
     - -597
     - the tag-array decode to ``op_ready``
   * - fetch table
     - 68
     - -412
     - ``busy``
   * - writeback
     - 26
     - -269
     - from the merge sequencer's ``slot_free``
   * - credit
     - 54
     - -227
     - from ``l1req_ready``
   * - L1 request
     - 36
     - -221
     - from the coalescer's issue register
   * - ports
     - 2
     - -139
     - ``l1req_valid`` and ``l1rsp_credit`` through logic after their
       registers
   * - slices 6 and 7
     - 2
     - -55
     - ``merge_valid`` over its 700 ps share

The coalescer loop has about 1.0 ns of logic before any wire, so the floorplan
alone cannot close it: the loop needs fewer levels and a compact place at
mid-height, and the front end's lookup and the return-side paths need a
register stage or registered outputs. The placement also used slice views
written from the placed slice with ideal clocks (the ``clk`` pin shows
658 fF), which a routed slice will replace.
