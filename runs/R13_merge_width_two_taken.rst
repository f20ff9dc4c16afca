R13: the merge width of 2 taken, with the issue-rate check leaving out tag waits
==============================================================================

R12 found that M = 2 brings the slice nearest its estimated size, but the
bench's issue-rate check failed both ``random`` runs at M = 2. This run
changed the check and took M = 2 into the tree (``MERGE_WIDTH = 2``).

Diagnosis
---------

The check holds a fetch whose every line has one run head to back-to-back
requests while the L1 is always ready. At M = 2 the merge takes two cycles a
beat and frees one tag every two cycles, while the coalescer can issue a
request every cycle. In the neighbour sweep the 128 tags ran out, and the
coalescer waited for them, as the specification's Coalescer section says it
must (it stops picking a cycle ahead of the last free tag):

.. code-block:: text

   ERROR cycle 13339: fetch 462 issued its 33 requests over 39 cycles, expected back to back

Change
------

- The bench counts the tags that the fetches ahead of each fetch can still
  hold: a fetch books its request count when it is taken and gives it back at
  its last writeback. A tag is freed when its beat merges, which is before
  that, so the count never falls short of what the unit holds. A fetch whose
  requests do not fit in the tags left when it is taken might wait for a
  tag, and is left out of the issue-rate check; the run prints how many.
- The neighbour sweep paces its judged fetches, pushing one only when the
  fetches taken and queued ahead of it leave room for its requests, so that
  every judged fetch of the sweep is still judged at M = 2.
- The workload judges every fetch at M = 4, where the specification says the
  stream is never held back, and at least 16 at M = 2.

Results
-------

All on the tree of this commit, ``signoff run ... --only
lock,design,bench,mutants,coverage`` at each level, and ``--only bench`` on a
copy of the tree with ``MERGE_WIDTH`` 4:

.. code-block:: text

   M = 2  workload: 24 fetches issued their requests back to back, 216 left out where tags could run short
   M = 2  random: neighbour sweep, 118 fetches in 5016 cycles, 109 of them held to back-to-back issue
   M = 4  workload: 240 fetches issued their requests back to back, 0 left out where tags could run short
   M = 4  random: neighbour sweep, 118 fetches in 2608 cycles, 109 of them held to back-to-back issue
   M = 2  figures: bench_vec4_cycles=16 bench_merge_width=2 bench_return_latency=9

The bench passes all twelve runs at both widths. The check still fails on a
bad design at M = 2: a copy of the tree with the coalescer's compare against
the line above the lower lane cut (``lane_next`` taken as 0 in the repeat
term of ``vfu_coalescer_set``) fails both ``random`` runs with 60 errors each,
all of them issue-rate misses:

.. code-block:: text

   ERROR cycle 13315: fetch 413 issued its 7 requests over 11 cycles, expected back to back

The slice's mutant bar passes at M = 2 with the same four survivors as at
M = 4 (listed in ``signoff/pending``); coverage passes at both levels. The
top's figures are in the README.

What is weaker at M = 2: the workload judges 24 of its 240 fetches for
back-to-back issue, because after the first fetches the tags that the
fetches ahead may hold leave too little room to be sure. The neighbour sweep
keeps all 109 judged fetches.
