R8: top placement after the RTL rework
======================================

The RTL of commit fc8d4a6 (front-end lookup read a cycle early, fetch-table
full flag prepared ahead, request-queue part added on the way out, credit
decision no longer waiting on ``l1req_ready``, writeback booking by select)
was placed with the flow of R4, unchanged, on a clean checkout
(``make top-place THREADS=6``).

.. code-block:: text

   timing: global WNS -936.8 ps TNS -184666.7 ps
   timing: repair WNS -695.4 ps TNS -153653.8 ps
   timing: place WNS -778.9 ps TNS -159501.3 ps
   cells: place 62045 instances, 8568 flops, 283 clock gates, 13834 buffers, 4981 inverters, 8 macros, 3442 SLVT
   utilization: 17.7% (8744 um2 of cells over 49541 um2 of rows)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R4 (cd1a408)
     - R8 (fc8d4a6)
   * - instances after synthesis
     - 38,310
     - 39,753
   * - WNS at placement
     - -790.4 ps
     - -778.9 ps
   * - TNS at placement
     - -198.6 ns
     - -159.5 ns
   * - buffers
     - 15,067
     - 13,834

TNS fell by a fifth, but the worst path is still the coalescer loop, from a
set's ``pending`` register through pick, select and compare to
``notice_parts`` (-750 ps), and the loop alone keeps the top about 730 ps
from its target. The next step is a loop with fewer levels that fits the
size limit, placed compactly at mid-height within the 12 um channels.
