Geyser-VFU protocol models
==========================

The return side of Geyser-VFU is checked in two Murphi models before its RTL
is written. The message model covers the exchange between the unit and the
L1: requests, credits, data beats, descriptor fills and the core reset. The
return pipeline model follows the merge sequencer, the staging buffers, the
writeback port and the credit logic cycle by cycle. Both are in ``model/``
and are checked with Rumur.

You run them with ``make model``. Each model is turned into C by ``rumur``
with four threads, compiled with ``cc -O2 -mcx16`` and run with a limit of
300 s. The logs are written to ``build/model/``. The target fails if a model
reports an error, gives no verdict or reaches the time limit. It is not part
of CI. The return pipeline model is checked as written, at a merge width M
of 4, and from two copies in ``build/model/`` in which the make rule sets the
constant ``MERGE_WIDTH`` to 2. ``return_pipeline_m2`` checks every property
but liveness at full size, and ``return_pipeline_m2_live`` checks them all
with 4 tags and a credit cap of 4, because the liveness proof at 8 tags runs
past the limit.

Credit rule
-----------

The specification gives the credit limit in principle (*Geyser-VFU
specification*, Credit limit). This section makes it concrete, and the RTL
follows it.

The L1 may hold any credited beat and send the held beats back to back later,
so every credit is judged against the worst train: the owed beats arrive one
a cycle from the next edge, and the newly credited beat right after them.
Every data beat of that train must merge in its arrival cycle, which means by
bypass, and every fetch that the train completes must start its writeback at
most ``RETURN_SLACK`` (3) cycles after its last beat arrives. Because returns
are in order, the logic knows what each credited beat brings.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - counter
     - range
     - meaning
   * - ``owed``
     - 0 to 128
     - credits granted less beats received at the L1 return input register
   * - ``backlog``
     - 0 to 127
     - predicted writeback-port cycles booked at or after the reference
       cycle
   * - ``buffer_wait[p]``
     - 0 to 127
     - predicted cycles from the reference cycle until a merge into staging
       buffer *p* is allowed
   * - ``port_left``
     - 0 to 127
     - component writebacks booked on the port and not yet issued
   * - ``buffer_left[p]``
     - 0 to 127
     - component writebacks still to issue before buffer *p* is free

The reference cycle of the predicted figures is the cycle in which the last
credited beat arrives in the worst train. ``port_left`` and
``buffer_left[p]`` follow the writeback sequencer. A fetch is booked when its
last beat merges, and a zero-request fetch when it is known (``zero_valid``)
and every earlier fetch is booked. Booking adds the fetch's component count
*C* to ``port_left`` and then copies ``port_left`` into ``buffer_left[p]``
of the fetch's buffer. Each writeback command takes one from ``port_left``
and from every nonzero ``buffer_left``.

A zero-request fetch holds its staging buffer like any other fetch, until its
last component has been converted. The merge sequencer and the credit logic
must use the same rule, since the credit logic predicts the sequencer.

Records
~~~~~~~

The credit logic keeps a queue of records in issue order. Every request gives
one record: a fill, or a data request with its first and last flags, its
fetch's buffer *p* (fetch[0]) and its fetch's *C*. A zero-request fetch gives
a record with its *p* and *C* when the coalescer finds it empty. The record
carries *C* because the fetch can retire, and its table entry be reused,
before the record is reached.

Decision in each cycle
~~~~~~~~~~~~~~~~~~~~~~

The decision is made in cycle *t* for the oldest record, and a credit is
registered at edge *t* + 1.

1. Choose the base figures. If ``owed`` is nonzero or a beat is in the L1
   return input register, they are the predicted ``backlog`` and
   ``buffer_wait``. Otherwise nothing is in flight, and they are
   ``port_left`` and ``buffer_left`` in cycle *t*.
2. Age them by the gap *g* to the new beat's arrival: *g* = 1 if ``owed`` is
   nonzero, and *g* = 2 otherwise. The beat comes no sooner, because a
   credit registered at edge *t* + 1 is seen by the L1 at edge *t* + 2 and
   used by a beat sampled at edge *t* + 3 at the earliest. Aging subtracts
   *g* and stops at zero, giving *W'* and *F'[p]*.
3. For a fill or data record, grant the credit if ``owed`` is below 128 and
   the record passes its test:

   .. list-table::
      :header-rows: 1
      :widths: 35 65

      * - record
        - test
      * - fill
        - none
      * - data, first of its fetch
        - *F'[p]* = 0
      * - data, last of its fetch
        - *W'* at most 3
      * - data, only request of its fetch
        - both of the above
      * - data, other
        - none

4. On a grant, load ``backlog`` with *W'* and ``buffer_wait`` with *F'*. If
   the record is the last of its fetch, add *C* to ``backlog`` and copy the
   result into ``buffer_wait[p]``. Remove the record.
5. A zero-request record takes the cycle without a credit. Load the predicted
   figures with the base figures, add *C* to ``backlog``, copy the result into
   ``buffer_wait[p]`` and remove the record.
6. Otherwise the predicted figures keep their values. They never age with
   the clock, because a held beat delays its own fetch's writeback as much
   as it delays the train.

The logic handles one record a cycle, so a zero-request fetch delays the next
credit by one cycle. A credit that was safe when it was granted stays safe,
because a later arrival can only shorten every wait. The RTL credits a
record only once the L1 has taken its request, as the interface requires;
the model credits a cycle later than that, which only delays the beat.

The rule is exact while the L1 sends its owed beats back to back, and it is
exact again whenever nothing is in flight. After the L1 has held beats, the
predicted figures overstate the wait until the owed beats have arrived.

A coalesced vec4 FP32 stream (8 beats, 4 components) is never held back. The
last credit of a fetch leaves ``backlog`` at most 7, and the eight credits of
the next fetch age it to zero before that fetch's last credit. Buffer *p* is
released by the same aging before the first credit of the fetch after next.
Fetches with fewer beats than components hold their credits until
``backlog`` has drained, and with a long L1 latency the credits wait for the
beats to arrive.

A consequence is that every data beat that arrives in order bypasses the
return queue at M = 4. The queue, its presence bits and the bank arbitration
between a write and a read are used only after a beat has broken the order
rule.

Merge at M = 2
~~~~~~~~~~~~~~

At M = 2 every data beat holds the merge for two cycles, while the L1 can
send a beat every cycle. The rule then has one more test for a data record
and a different booking for a last record. Let *n* be the number of credits
still owed after the beat in the L1 return input register, and *f* the
number of cycles from the current one until the merge can start a new beat.
A stray beat in the input register leaves *n* as it was, because the deficit
grants its credit again. *f* is the sum of the terms that apply:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - merge state in cycle *t*
     - term
   * - a second merge cycle is in progress
     - 1
   * - a beat waits in the queue at the read pointer
     - 2
   * - a data beat is in the L1 return input register
     - 2

A credit decided in cycle *t* is registered at edge *t* + 1 and seen by the
L1 at edge *t* + 2, so its beat is in the input register in cycle *t* + 3 at
the earliest. The owed beats can arrive one a cycle from cycle *t* + 1, and
in the worst train they come right before the new beat. The new beat then
merges *D* cycles after its arrival:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - credits owed *n*
     - *D*
     - test passes for
   * - 0
     - max(0, *f* - 3)
     - every *f*
   * - 1
     - max(1, *f* - 1)
     - *f* at most 3
   * - 2 or more
     - max(0, *f* - 1) + *n*
     - *n* = 2 and *f* at most 1

A data record passes the merge test only if *D* is at most 2, so no data
credit is granted while three credits are owed and at most three data
credits are out. A last record that is granted loads ``backlog`` with
max(*W'*, *D* + 1) + *C*, because its fetch is booked after the second merge
cycle, and *D* + 1 is then within the slack. In step 1 the predicted figures
are also used while a second merge cycle is in progress or a beat waits in
the queue, since the fetch that such a beat ends is not yet booked on the
port.

*n* and *f* are taken from the actual state in every cycle, so the test needs
no predicted figure and stays safe while the L1 holds beats. With a fill
counted in *n* it is pessimistic by up to a cycle. With one credit owed, the
owed beat must be taken to arrive right before the new one, in cycle *t* + 2,
and not in cycle *t* + 1. A later owed beat delays the new beat more than an
early one does. Because every beat merges at most two cycles after it
arrives, only the beat at the read pointer ever waits in the queue, and the
beat written while it is read falls in the other bank, so the read never
waits. A delay of three cycles would put a second beat in the queue, which
*f* does not count.

A coalesced vec4 FP32 stream is held back only by the merge test. At one
beat every two cycles, a credit used three edges after it is granted brings
its beat in cycle *t* + 5, so two credits are owed when the next is decided,
and *D* is 2 at most. The stream then runs at 16 cycles a fetch. With a later
use the stream needs a third owed credit, which the test refuses, and it
slows down.

Message model
-------------

``model/return_messages.m`` has the unit, the L1 and the wires between them
as separate agents that act in any order. The unit dispatches fetches on a
descriptor hit, sends a fill request on a miss and stalls until the fill
beat, invalidates the descriptor cache, issues data requests with tags in
order, grants a credit for any issued request within the cap, receives
beats, merges in tag order and retires fetches in order. The L1 takes
requests, absorbs credits and returns the beat of the oldest owed request
while it holds a credit.

The core reset follows the reset contract (*Geyser-VFU interface*, L1 request
and return). When ``rst_n`` falls, the L1 drops its credits and the beats it
owes, and it then ignores requests and credits. The unit keeps running until
its synchronised reset acts, which the model allows only once the beat wire
is empty, because the wire is one register stage and the reset acts at the
third edge. ``rst_n`` rises once the credit wire has drained into the L1,
which ignores it, and the unit leaves reset after that. Every request
carries the reset epoch in which it was made, so a beat that survives a
reset is caught.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - size
     - value
   * - data tags
     - 4
   * - fetch-table entries
     - 2, each fetch with 0 to 3 requests
   * - descriptor cache entries
     - 2, one fill in flight at most
   * - credit cap
     - 4, one below the 5 requests that can be outstanding, as 128 is one
       below 128 data requests and a fill

A message that the receiving state does not expect is an error. The checks
are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - property
     - check
   * - ownership
     - a beat finds its slot issued and not yet held, so no slot serves two
       requests at once
   * - data
     - a beat comes from a request of the current reset epoch and lands in
       the slot, or the descriptor entry, of its request
   * - order
     - every beat is the one for the oldest outstanding request, and a fill
       beat comes only while that fill is awaited
   * - credits
     - the L1 never holds more than the cap. While both sides run, the
       credits held by the L1 and on the wire plus the beats on the wire
       equal ``owed``.
   * - no deadlock
     - from every state, a state with no fetch and no request outstanding
       can be reached (liveness), and no state is stuck

The model leaves out cycle timing, the return pipeline, beats that break the
order rule, the configuration ring and ``rst_n`` pulses shorter than the
minimum.

Return pipeline model
---------------------

``model/return_pipeline.m`` advances one clock cycle per rule. In each cycle
the credit logic decides on its oldest record, the merge sequencer handles
the beat in the L1 return input register, the writeback port issues one
component, and then the L1 and the coalescer choose what happens at the next
edge.

The model counts the cycles in which the top decides, with the stages of the
specification's Return path section behind them. A beat sampled at edge *a*
is merged in cycle *a* at the earliest, and its data is in staging from edge
*a* + 4. A component whose writeback is decided in cycle *s* is read from
staging in cycle *s* + 4 and sampled at the west pins at edge *s* + 8. The
11-cycle bound is therefore *s* - *a* at most 3 for the first component of
the fetch that the beat completes. A merge decided in cycle *d* may write a
staging buffer only if the last component of the buffer's previous fetch was
decided before cycle *d*.

The merge sequencer is the one of the specification (presence bits, read
pointer, bypass, queue write, queue read when the bank is not being written,
merge into buffer fetch[0]). It applies the staging condition to a queue
read as well as to the bypass, for which the specification states it. At
M = 2 the cycle after each merge is its second merge cycle, in which no
merge is decided and an arriving beat is written to the queue, and the fetch
counts as merged only at the end of it. The writeback port starts the oldest
fetch once its last beat has merged, or at once in its turn for a
zero-request fetch, and issues its components in consecutive cycles. The
credit logic is the rule above.

The L1 may send the oldest owed beat in any cycle in which it holds a credit
granted at an earlier edge, provided its request was taken at least two edges
before. At M = 2 a credit registered at edge *t* + 1 reaches the L1 at edge
*t* + 2, as at the ports, because the merge test counts on that. At M = 4 the
L1 takes it at edge *t* + 1, which only adds trains. It takes every request at
once, because holding a request only lengthens the latency. The coalescer may
issue or pause in any cycle while it has a request and a free tag, and the
front end may send a fill request in any cycle while no fill is in flight.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - size
     - value
   * - data tags
     - 8, and 4 in ``return_pipeline_m2_live``
   * - fetches in flight
     - 3, with staging parity alternating as fetch[0] does in the 16-entry
       table
   * - fetch kinds
     - zero-request fetches with 1 or 4 components, fetches of one or two
       beats with 1 to 4 components, and the vec4 FP32 fetch of eight beats
       and 4 components
   * - fills
     - one in flight at most
   * - credit cap
     - 8, and 4 in ``return_pipeline_m2_live``

Three reductions keep the run short without removing behaviour. A fetch is
dispatched only when the coalescer has nothing left to issue, since a fetch
waiting behind it changes nothing on the return side. After every cycle the
fetch table is rotated to start at entry 0 and the tags by an even number to
put the read pointer at 0 or 1, because entries matter only by order and
tags only by order and bank. The predicted figures are undefined while
nothing is in flight, since they are not read then.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - property
     - check
   * - return bound
     - no fetch waits more than 3 cycles from the arrival of its last beat
       to its first writeback command
   * - merge
     - every data beat merges in its arrival cycle, or at M = 2 from the
       queue at most two cycles later with no other beat in the queue, and
       merges follow fetch order
   * - staging
     - when a fetch's component is converted, its staging buffer still
       holds that fetch's data
   * - ownership
     - a beat finds its slot issued and not yet held
   * - credits
     - the L1 never holds more than the cap
   * - vec4 stream
     - while every fetch so far has been a vec4 FP32 fetch and no fill has
       been sent, no credit is refused at M = 4, and at M = 2 none is
       refused by any test but the merge test
   * - no deadlock
     - from every state, a state with no fetch and nothing owed can be
       reached (liveness), and no state is stuck

The model leaves out beats that break the order rule, so the bank conflict is
modelled but never reached, and the queue read is reached only at M = 2. It
does not model fetches of 3 to 7 beats. It has 8 tags (4 for the liveness
proof at M = 2) and 3 fetches in flight instead of 128 and 16, and it credits
a record from the cycle after the L1 takes the request, one cycle later than
the RTL may.

Results
-------

The runs below were made with ``make model`` on four threads. The liveness
proof takes most of the time, and ``return_pipeline_m2_live`` is the closest
to the 300 s limit.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 15 20

   * - model
     - states
     - rules fired
     - time
     - result
   * - return_messages
     - 3,850,252
     - 14,365,196
     - 35 s
     - no error
   * - return_pipeline
     - 3,892,118
     - 14,135,906
     - 204 s
     - no error
   * - return_pipeline_m2
     - 7,846,836
     - 25,452,234
     - 52 s
     - no error
   * - return_pipeline_m2_live
     - 5,300,662
     - 16,848,382
     - 211 s
     - no error

With the rule above, the return pipeline meets the 11-cycle bound for every
arrival train at both merge widths, merges every beat on arrival (at M = 2
at most two cycles after it), never overwrites staging and does not
deadlock. It never holds back a vec4 FP32 stream at M = 4, and at M = 2 only
the merge test does. The message model
finds no ownership, data, order or credit error across resets.

To show that each condition of the rule is needed, the pipeline model was
also run with one condition changed at a time, and the message model with
one part of the reset contract or the cap removed. Each change gave a
counterexample, which the testbench should reproduce as listed below.
Counting the credited beat at *g* = 1 when nothing is owed gave no error, so
*g* = 2 only makes the rule exact.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - change
     - failure
     - scenario
   * - last beat allowed at *W'* = 4
     - first writeback 12 cycles after the beat
     - S1
   * - first-beat test on *F'[p]* removed
     - beat cannot merge on arrival
     - S2
   * - zero-request fetch adds no *C*
     - first writeback 12 cycles after the beat
     - S3
   * - predicted figures aged with the clock while a beat is owed
     - beat cannot merge on arrival
     - S4
   * - L1 keeps the beats it owes across the reset
     - beat for a request from before the reset
     - S5
   * - credit granted without the cap test
     - more than the cap held by the L1
     - S6

The first version of the pipeline model read the component count of a
zero-request fetch from the fetch table when the credit logic reached it.
Two zero-request fetches of one component followed by a fill request showed
that the second fetch can retire before its record is reached (S7), so the
record now carries *C*.

At M = 2 four changes were tried in the same way on ``return_pipeline_m2``,
and each gave a counterexample. Passing a data record at *D* = 3 left a second
beat in the queue. Taking the one owed beat to arrive in cycle *t* + 1, which
gives *D* = max(0, *f* - 1), gave a first writeback 12 cycles after the beat:
three one-beat fetches of one, three and one components were credited in three
consecutive cycles, and their beats came back to back at the earliest edges.
Booking a delayed last beat as if it had merged on arrival, from *D* + 1 = 1,
also gave 12 cycles. Letting the L1 take the credit at the edge at which it is
registered left a second beat in the queue, so the test is safe only with the
port's credit timing. The testbench has no directed scenario for these, and at
M = 2 its runs with in-order returns assert the bound on every fetch.

Testbench scenarios
-------------------

Each scenario starts from an idle unit after reset. The expected result is
the same for all: every writeback is correct, the first writeback of each
fetch is sampled at most 11 cycles after its last beat, and the credit total
is right.

S1
  Issue a one-line fetch of one component and a fetch with no live lane and
  four components. Then issue a fetch whose descriptor misses, which has no
  live lane and four components, and a one-line fetch of one component.
  Return every beat and the fill one cycle after its credit. The credit for
  the last fetch must be held until at most 3 cycles of writeback backlog
  remain at its beat's arrival, so that its first writeback comes at most 11
  cycles after the beat.

S2
  Issue a one-line fetch of two components, a fetch with no live lane and
  one component, and a one-line fetch of one component. Hold the first beat
  one cycle beyond the earliest edge its credit allows, and return the third
  fetch's beat in the next cycle. The third fetch uses the first fetch's
  staging buffer, so its credit must wait until the first fetch's second
  component has been converted.

S3
  Issue a one-line fetch of four components, a fetch with no live lane and
  four components, a one-line fetch of one component, and a fetch whose
  descriptor misses. Return the beats and the fill at the earliest. The
  third fetch's writeback must wait for eight writebacks, and its credit must
  account for the empty fetch's four.

S4
  Issue a one-line fetch of four components, a fetch with no live lane and
  one component, and a one-line fetch of one component. Hold the first beat
  one cycle beyond the earliest edge its credit allows, and return the third
  fetch's beat at the earliest edge after its credit. The third fetch uses
  the first fetch's staging buffer, and its credit must not be granted on
  the strength of the cycle in which the first beat was held.

S5
  Reset the core with beats owed and credits held, then issue a fetch in the
  first cycle after the reset ends. The L1 model must drop what it owed, and
  no beat from before the reset may reach the new fetch.

S6
  Issue 128 data requests and a descriptor fill with an L1 that holds every
  beat. The unit must not grant a 129th credit.

S7
  Issue two fetches with no live lane and one component each, followed by a
  fetch whose descriptor misses. The two zero writebacks come in the next
  two cycles, and the second fetch retires before the credit logic has
  reached its record.
