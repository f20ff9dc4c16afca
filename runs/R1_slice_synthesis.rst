R1: first synthesis of the slice and the merge width
=====================================================

The slice was synthesized at full size through OpenROAD-flow-scripts
(``make slice-synth``) with the merge width M at 4, as planned.

.. code-block:: text

   === vfu_slice ===
       32130 1.13E+04 cells
   Chip area for module '\vfu_slice': (cells 4,585 um2 and six macros)

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - count
     - note
   * - instances
     - 32,130
     - six macros among them
   * - flops
     - 5,733
     - 3,400 in the plan's estimate
   * - clock gates
     - 191
     -
   * - buffers
     - 2,073
     -
   * - inverters
     - 4,115
     -
   * - other logic
     - 20,012
     -

A first estimate of the same RTL with plain Yosys and ABC gave 27,514 cells,
split as follows: address generators 43%, converters 18%, merge lanes 17%
(1,168 of their cells are staging flops), per-fetch state 11%, return queue
6%, descriptor cache 2%.

The count is above the requirements' estimate of 25,000 for every M. The
flops that the plan underestimated (per-fetch state for 16 fetches, beat,
bypass and merge registers, staging) do not depend on M; only the crossbar's
select logic does, which is about 3,600 cells of the merge lanes at M = 4.
M = 2 would therefore save at most about 1,800 instances (6%) and come
nearest 25,000, but it halves the merge rate, makes every beat take two
merge cycles, and needs a merge backlog in the credit rule that the return
pipeline model does not cover. M stays at 4 for this synthesis. The RTL
supports only M = 4, so the count at M = 2 is an estimate from the
crossbar's share, not a synthesis; a synthesis at M = 2 remains to be done
before the choice is final.
