R12: trial synthesis and placement at a merge width of 2
========================================================

The merge width M became a parameter (``MERGE_WIDTH`` in ``vfu_pkg``) that
takes 4 or 2: at 2 each beat merges in two cycles, the slices repeat each
merge command by themselves, and the credit limit grants a data credit only
if its beat merges at most one cycle after it arrives (the specification's
Merge sequencer and Credit limit). Both levels were built at M = 2 in the
working tree of commit bade510 with ``make slice-place slice-abstract
top-place THREADS=4``, and the function checks were run at M = 2.

.. code-block:: text

   vfu_slice   30994 cells after synthesis (32523 at M = 4, R9)
   vfu_slice   timing: place WNS 56.3 ps TNS 0.0 ps
   vfu_slice   utilization: 48.9% (5409 um2 of cells over 11054 um2 of rows)
   geyser_vfu  41884 cells after synthesis
   geyser_vfu  timing: place WNS -42.6 ps TNS -440.1 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - M = 4 (R9, R11)
     - M = 2 (R12)
   * - slice instances after synthesis
     - 32,523
     - 30,994
   * - slice WNS at placement
     - +17.7 ps
     - +56.3 ps
   * - top instances after synthesis
     - 41,885
     - 41,884
   * - top WNS at placement
     - -4.0 ps
     - -42.6 ps
   * - ``FIGURE vec4_cycles``
     - 8
     - 16
   * - ``FIGURE return_latency``
     - 8
     - 9

At M = 2 the slice comes 1,529 instances nearer its estimate of 25,000, so
M = 2 is the width that the sizing rule picks. Both levels place within the
target of -50 ps; the top's worst path is the coalescer's head loop
(-42.6 ps), which the changed merge logic did not touch, so the 40 ps move
is the placement spread seen in R9.

The bench did not pass at M = 2. Ten of its twelve runs pass, with 16 cycles
a vec4 FP32 fetch and a return latency of at most 9, but both ``random``
runs fail the issue-rate check that was added for the run heads:

.. code-block:: text

   ERROR cycle 13339: fetch 462 issued its 33 requests over 39 cycles, expected back to back

That check holds a fetch to back-to-back issue while the L1 is always
ready, assuming that tags are not the limit. At M = 2 the merge frees a tag
every second cycle, so the 128 tags run out in the neighbour sweep and the
coalescer waits for them, as the specification says it must. The check has
to leave out fetches that issue while tags are short before M = 2 can be
taken. Until then ``MERGE_WIDTH`` stays 4 in the tree, and both widths pass
the Murphi model of the return pipeline. Coverage and mutants were not run
at M = 2, since the bench failed first.
