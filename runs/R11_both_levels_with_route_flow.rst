R11: both levels placed with the flow that reaches the clock tree
=================================================================

Commit 99aa704 brought the clock tree and route stages, and with them two
changes that reach back into placement: the strip above the slice's queue
macros is held to 50% cell density during global placement, and the
stages load their corners, wire estimates and SDC in a new order. Both
levels were rebuilt from the slice's set-up with ``make slice-place
slice-abstract top-place THREADS=4``, the slice views still coming from the
placed slice (``SLICE_VIEW_STAGE=3_place``).

.. code-block:: text

   vfu_slice   timing: legalised WNS 13.5 ps TNS 0.0 ps
   vfu_slice   timing: place WNS 17.7 ps TNS 0.0 ps
   vfu_slice   utilization: 50.5% (5583 um2 of cells over 11054 um2 of rows)
   geyser_vfu  timing: legalised WNS -64.7 ps TNS -458.5 ps
   geyser_vfu  timing: place WNS -4.0 ps TNS -16.1 ps
   geyser_vfu  cells: place 62566 instances, 8844 flops, 283 clock gates, 12100 buffers, 5735 inverters, 8 macros, 3551 SLVT

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R9 (ba0bc9c)
     - R11 (99aa704)
   * - slice WNS at placement
     - +47.1 ps
     - +17.7 ps
   * - slice instances placed
     - 36,979
     - 37,468
   * - slice utilization
     - 49.8%
     - 50.5%
   * - top WNS at placement
     - +17.8 ps
     - -4.0 ps
   * - top TNS at placement
     - 0.0 ns
     - -16.1 ps
   * - top SLVT share
     - 5.8%
     - 5.7%

The slice lost 29 ps because the density limit moves cells out of the strip
above the queue. Its worst path is now the ``beat_fill`` input into its
register. The top's worst path runs from the coalescer's issue register
(``issued_set``) through the fetch's last-request flag into the request
queue (``u_l1_request`` entry ``entry_last``), -4.0 ps, within the target
of -50 ps. Both figures rest on ideal clocks and estimated wires. The RTL is
that of R9.
