R5: a region for the coalescer's registers
==========================================

To shorten the coalescer loop's wires, its registers were held in a region at
mid-height of the west strip, with the rest of the top as in R4.

.. code-block:: text

   repair: WNS -1131 ps when stopped (R4: -752 ps after repair)
   buffers: 23,700 (R4: 15,500)

The region held only the registers, so the loop's gates stayed spread toward
their other loads, and the repair buffered the longer nets instead. The run
was stopped during repair and the region dropped. A region must take the
loop's logic with its registers, sized from its cell area.
