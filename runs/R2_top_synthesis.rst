R2: first synthesis of the top
==============================

The top was synthesized with the eight slices as black boxes
(``make top-synth``).

.. code-block:: text

   === geyser_vfu ===
       38310 5.36E+03 cells
   Chip area for module '\geyser_vfu': 5361.722100

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - count
     - note
   * - instances of its own
     - 38,310
     - 14,000 in the requirements, 16,000 to 20,000 in the plan's parts
   * - flops
     - 8,515
     - operand register 1,087, tag array 768, two address sets
   * - clock gates
     - 283
     -
   * - buffers
     - 2,748
     -
   * - inverters
     - 4,951
     -
   * - other logic
     - 21,805
     - coalescer compare array about 5,600

The planned size in the top's limits is 28,000, and synthesis may hold 1.5
times that (42,000), so the count is within the bar. As DR-13 requires, no
logic was added or removed to meet an estimate.
