Geyser-VFU design review
========================

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each row gives a case
that fails under the plan, its severity, the change that was made, and the
test or run that covers it. Rows DR-14 to DR-18 come from a second reading of
the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Tags 1 to 7 of a vec4 fetch return before tag 0. Merging in tag order
       then reads seven stored beats after tag 0 arrives, and the first
       writeback comes 15 cycles after the last beat.
     - serious
     - The L1 must return beats in request order. A beat out of order is
       still written at its slot and sets ``STATUS.ORDER``.
     - bench run ``test=errors`` (data and status with reordered beats);
       latency assertion in every in-order run
   * - DR-2
     - Fetches with fewer beats than components (RGBA8) or single-line vec4
       fetches, sent back to back, pile up at the writeback port and grow the
       return latency past 11 cycles.
     - serious
     - Credits are granted against the unit's capacity, assuming every
       credited beat may arrive back to back.
     - Murphi return-pipeline model; bench run ``test=streams``; latency
       assertion in every in-order run
   * - DR-3
     - A core reset alone leaves the L1 holding credits and beats for tags
       that the unit has forgotten, and the old beats are written back as the
       next fetch's data.
     - serious
     - A core reset also resets the L1 side of the port, and the unit
       ignores ``l1rsp_valid`` in reset and grants credits afresh.
     - bench run ``test=core_reset`` (L1 model asserts at most 128 credits;
       fetch in the first cycle after reset)
   * - DR-4
     - A handshake completes at the edge where the reset takes effect, and
       gated registers miss their reset.
     - serious
     - The synchronised reset forces the four handshake outputs low after
       their registers and opens every clock gate; each reset has a minimum
       length.
     - bench runs ``test=core_reset`` and ``test=both_resets``; four-state
       Icarus run
   * - DR-5
     - A toggle handshake repeats or loses a ring write when one domain is
       reset alone.
     - serious
     - Four-phase handshake whose idle state is the reset state of both
       sides; the core ignores a request while the ring domain is in reset.
     - bench runs ``test=ring_reset`` and ``test=reset_sweep`` (a reset in
       each cycle of a transfer; the write lands once or not at all)
   * - DR-6
     - A fetch with record count 0 or an empty mask allocates no tag and
       never writes back.
     - serious
     - Every fetch takes a fetch-table entry; one with no request retires in
       its turn and writes back zeros.
     - bench run ``test=streams`` (record-count-0 and empty-mask fetches
       between vec4 fetches)
   * - DR-7
     - A divergent scalar fetch sends its per-lane request numbers only at
       the end of coalescing, and its first beat waits 17 cycles for them.
     - serious
     - Each request sends the lanes and parts it cleared as it issues.
     - bench run ``test=streams`` (divergent scalar fetches at the L1's
       minimum latency)
   * - DR-8
     - The 12 um middle channel cannot turn the 512-bit beat west.
     - serious
     - The beat runs in a trunk in the east strip and enters each slice on
       its east edge.
     - top global-route overflow; floorplan check in CI
   * - DR-9
     - The slice and the outline of the plan do not close at 48%
       utilization with the kit's halos.
     - serious
     - Slice about 256 x 60 um and outline about 296 x 592 um, recomputed
       from the first synthesis.
     - utilization of the placed slice; floorplan check in CI
   * - DR-10
     - With one address set, back-to-back fetches either stall the
       coalescer a cycle or lengthen its loop past the period.
     - serious
     - Two address sets, the older drained first. The loop holds only the
       pick of the lowest run head and its clear, and the compare and the
       clear of the pending parts follow it outside the loop.
     - placed timing of the coalescer loop; ``FIGURE vec4_cycles`` in the
       workload
   * - DR-11
     - With returns at random, bank conflicts cut throughput to 0.68 beats a
       cycle.
     - minor
     - None beyond DR-1: with returns in order the pointers alternate banks.
     - bench run ``test=errors``
   * - DR-12
     - A dropped beat keeps its credit, and 128 of them hang the port.
     - minor
     - Every received beat gives its credit back.
     - bench run ``test=errors`` (credit total after stray and duplicate
       beats)
   * - DR-13
     - The top's own size is underestimated at 14,000 instances.
     - minor
     - The first synthesis sets the planned size; no logic is added or
       removed to meet it.
     - synthesised instance counts in the run records
   * - DR-14
     - The ring has no flow control. A write held during a core reset is
       overtaken by the next write, and a reply can meet a forwarded packet
       on ``ring_out``.
     - serious
     - The ring master keeps one access outstanding on the whole ring, and
       every access, a write too, gets a reply once the core has
       acknowledged it.
     - bench runs ``test=ring`` (a request before the previous reply is
       dropped) and ``test=core_reset`` (``ENABLE`` written during a long
       core reset lands after it)
   * - DR-15
     - The top's static IR drop is analysed with only the top's own cells as
       load, although the slices' power flows through the top mesh.
     - serious
     - The top's analysis loads each slice with the power of the slice's
       own analysis, at the vias where the top's straps land on its supply
       pins, and the two levels' drops are added per rail.
     - ``make ir-sum`` (``tests/ir``), run on R15 with the top estimated at
       its tree stage
   * - DR-16
     - Eight fetches in flight fill only half the queue, so a vec4 stream
       slows down once the L1 takes more than about 52 cycles.
     - serious
     - The fetch table has 16 entries, which covers 128 beats of vec4 FP32.
     - bench run ``test=long_latency``
   * - DR-17
     - At M = 2 a credit limit that ignores the credit round trip stretches
       the vec4 fetch past 16 cycles.
     - minor
     - At M = 2 a beat may wait two cycles in the queue, so three data
       credits can be out, and the merge test counts the edge that the L1
       takes to see a credit. The interface states the credit-to-beat delay
       (*n* + 3) up to which the fetch takes 16 cycles.
     - bench run ``test=workload`` at credit-to-beat delays of one to three
       edges; return pipeline model at M = 2
   * - DR-18
     - An asynchronous reset assertion changes ``op_ready`` and ``wb_valid``
       inside the neighbours' setup window.
     - serious
     - Both resets are synchronised on assertion as well as on release.
     - bench run ``test=core_reset``; port timing at sign-off
