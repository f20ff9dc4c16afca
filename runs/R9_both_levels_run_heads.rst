R9: both levels placed with the run-head coalescer
==================================================

The coalescer of commit ba0bc9c picks the lowest run head of a set in a
short loop and does the line select, the compare and the clear in pipeline
stages behind it (the specification's Coalescing order). Each slice now
compares its lanes 1 to 3 with the lane below, so the slice was rebuilt as
well. The detail stage of the same commit repairs setup once more on the
legal placement. Both levels were built with ``make slice-place
slice-abstract top-place THREADS=4`` from the slice's synthesis on.

.. code-block:: text

   timing: global WNS -150.5 ps TNS -7739.0 ps
   timing: repair WNS 12.5 ps TNS 0.0 ps
   timing: legalised WNS -60.1 ps TNS -390.5 ps
   timing: place WNS 17.8 ps TNS 0.0 ps
   cells: place 62432 instances, 8844 flops, 283 clock gates, 11966 buffers, 5736 inverters, 8 macros, 3639 SLVT
   utilization: 17.5% (8685 um2 of cells over 49541 um2 of rows)

The slice placed at WNS +47.1 ps, as in R3, with 36,979 instances and
49.8% utilization. Its worst path is unchanged, and the new neighbour
compares sit a cycle behind the address outputs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R8 (fc8d4a6)
     - R9 (ba0bc9c)
   * - top instances after synthesis
     - 39,753
     - 41,885
   * - top WNS at placement
     - -778.9 ps
     - +17.8 ps
   * - top TNS at placement
     - -159.5 ns
     - 0.0 ns
   * - top buffers
     - 13,834
     - 11,966
   * - top SLVT share
     - 5.5%
     - 5.8%
   * - slice instances after synthesis
     - 32,130
     - 32,523
   * - slice WNS at placement
     - +47.1 ps
     - +47.1 ps

The loop itself (heads to heads) is 13 levels and had +43 ps at placement.
The worst placed paths are now the pick and line select into the base
register (``heads`` to ``base_carry``, +17.8 ps) and, before the last
repair, the compare into the held match (``base_line`` to ``match_held``,
-60.1 ps after legalisation). Each of them has 400 to 560 ps of wire,
because the coalescer's registers follow the lanes' address pins along the
663 um height of the die. The final repair closed them by sizing and
buffering the legal placement.

Intermediate versions of the same structure placed between -175 ps and
-60 ps before the final repair, so the result moves by about 60 ps with
small RTL changes. A probe of the other units on the previous coalescer
found the core reset synchroniser driving about 8,500 flop resets, which in
some placements pulled the credit logic to -326 ps; that did not show in
this run, but it is a known weakness until the units take their reset
through local registers. The top's size, 41,885 cells after synthesis, is
115 cells under its limit of 42,000.
