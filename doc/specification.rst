Geyser-VFU specification
========================

Geyser-VFU is the vertex fetch unit of one shader core. It takes a typed
buffer load for a 32-lane warp, reads the buffer descriptor, computes one
address for each lane, merges the lanes that share a 64-byte line into one L1
request, and converts the returned lines into 32-bit results that it writes
back to the register file. The GPU has 96 shader cores and one unit in each.

The unit is built in ASAP7 as two levels: ``vfu_slice``, which holds four
lanes and is hardened once and placed eight times, and the top
``geyser_vfu``. The core clock ``clk`` runs at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C), where one 64-byte beat a cycle matches the L1's 64 GB/s. The
ports, registers and the obligations of the neighbours are in the interface
document, *Geyser-VFU interface*.

Operation
---------

A fetch goes through these steps:

1. The front end takes the instruction and looks the descriptor index up in
   its tag array. On a hit it dispatches the fetch to the eight slices and
   gives it an entry of the fetch table.
2. Each slice reads the descriptor from its own copy of the descriptor cache
   and computes the address of each of its four lanes, with the bounds check.
3. The coalescer collects the 32 lane addresses, issues one line request a
   cycle, and tells the slices which lanes each request serves.
4. Each beat that the L1 returns is broadcast to the slices. They write it
   into their return queue, or bypass the queue when the merge is waiting for
   it, and the merge crossbar places each lane's dwords into its staging.
5. Once the fetch's last beat has merged, the writeback sequencer writes back
   one component a cycle. Each lane selects and converts its component, and
   the top assembles the 1,024-bit writeback from the eight slices.

Fetches retire in order. Up to 16 fetches can hold a fetch-table entry, and
up to 128 data requests can be in flight.

Addresses and alignment
-----------------------

Lane *i*'s element starts at::

    address = (base + index_i * stride + offset) mod 2**48

with ``index_i``, ``stride`` and ``offset`` unsigned. The address bits below
the component size (none for 8 bits, bit 0 for 16 bits, bits 1:0 for 32 bits
and 10:10:10:2) are taken as zero, so an element always starts on its component
size. You keep base, stride and offset multiples of the component size, and
the rule then changes nothing. The element is ``E`` bytes long: the component
count times the component size, or 4 for 10:10:10:2.

A lane is live when its mask bit is set and its index is below the record
count. Only live lanes issue requests. Part 0 of a live lane is the line of
its first byte, and part 1, when the element straddles a line boundary, the
next line, modulo 2**48 (the line after the last one below 2**48 is line
0). An element of at most 16 bytes that starts on its component size
covers at most four dwords, which is the width of one lane's staging buffer.

A fetch in which no lane is live issues no request. It still takes a
fetch-table entry and writes back its components, all zero, in its turn after
the fetch ahead of it.

Coalescing order
----------------

The coalescer issues at most one request a cycle. Each request is for the
line of the lowest pending part in the order lane 0 part 0, lane 0 part 1,
lane 1 part 0 and so on, and clears every pending part of the same fetch on
that line. A coalesced vec4 FP32 fetch (consecutive indices, 16-byte stride,
64-byte aligned base) therefore issues 8 requests in 8 cycles. The coalescer
holds two address sets, so the next fetch loads while the current one drains
and back-to-back fetches lose no cycle.
Data tags are given out in issue order, and the per-request notice (tag and
the lanes and parts cleared) reaches the slices before the beat can.

To keep its loop short, the coalescer picks from the run heads of a set
rather than from its pending parts. The heads are marked once for each fetch,
in the cycle after the set loads. A live part is a repeat, and not a head, in
two cases:

- Part 0 of lane *j* is a repeat when lane *j* - 1 is live and lane *j*'s
  line equals lane *j* - 1's part-0 line, or lane *j* - 1 straddles and lane
  *j*'s line equals its part-1 line.
- Part 1 of lane *j* is a repeat when lane *j* - 1 straddles too and the two
  lanes' part-0 lines are equal.

Each slice compares its lanes 1 to 3 with the lane below (``addr_same`` and
``addr_next``), and the coalescer compares the seven lane pairs at the slice
boundaries. A part is marked a repeat only on an exact compare, because a
repeat is never picked and waits for the request of its head to clear it.

Each cycle the coalescer picks the lowest head of the older set that still
has one, and otherwise of the younger, clears that head, and selects its
line. In the next cycle it compares the line with both parts of every lane
of the set and issues the request. In the cycle after that, the request goes
to the request queue and the notice to the slices, and the pending parts and
heads on its line are cleared. Because heads are picked lowest
first and the lowest part on every line is a head, the requests come in the
order given above and each clears the same parts.

A head can share its line with a lower head that is not its neighbour, for
example when a masked lane lies between two lanes on one line. If the lower
head's request clears it first, it is never picked. If it is picked in one of
the two cycles after the lower head, its own part is no longer pending when
it reaches the compare, so the pick is dropped and that cycle issues no
request.

A zero-request fetch takes one pick for its turn. The coalescer stops picking
a cycle ahead of a full request queue or of the last free tag, and counts the
picks still in its pipeline when it decides.

Conversion
----------

Component *c* (0 to count - 1) of an element is read from the bytes at
``address + c * size``, little-endian. In 10:10:10:2 the components are bits
9:0, 19:10, 29:20 and 31:30 of the dword at ``address``. An *n*-bit component
*x* becomes a 32-bit result as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - type
     - result
   * - unorm
     - the single-precision number nearest to x / (2\ :sup:`n` - 1), ties to
       even. Because the binary expansion of this quotient is x's bits
       repeated, no tie can occur, and 0 and 2\ :sup:`n` - 1 give exactly 0.0
       and 1.0.
   * - snorm
     - the single-precision number nearest to max(x / (2\ :sup:`n-1` - 1),
       -1), ties to even, with x read as two's complement. The most negative
       code and the one above it both give -1.0; zero gives +0.0. For the
       2-bit alpha the codes -2, -1, 0 and 1 give -1.0, -1.0, 0.0 and 1.0.
   * - uint
     - x zero-extended
   * - sint
     - x sign-extended
   * - float
     - 16 bits: the half-precision value exactly in single precision
       (subnormals become normal numbers, infinities stay infinite, and a NaN
       becomes a quiet NaN with the half's sign, its mantissa in bits 22:13
       and bit 22 set); 32 bits: the bits unchanged

Three combinations have no natural meaning and are fixed as follows: 32-bit
unorm and snorm return the bits unchanged, and 8-bit and 10:10:10:2 float are
converted as unorm. Type codes 5 to 7 are read as uint.

Return path
-----------

The return path is fixed at 11 cycles at most, from the last beat of a fetch
sampled at the east pins to its first writeback sampled at the west pins,
because the scheduler releases registers on a count. Its stages are:

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - edge
     - where
     - what is registered
   * - 1
     - top, east strip
     - L1 return input register; the merge sequencer decides in the cycle
       after it
   * - 2
     - slice, east edge
     - beat and merge command input registers
   * - 3
     - slice
     - queue write, or the bypass register; queue read address
   * - 4
     - slice
     - merge input register (bank select of the read data, or the bypass)
   * - 5
     - slice
     - staging, through the merge crossbar; writeback command input register
   * - 6
     - slice
     - component select and first conversion stage
   * - 7
     - slice, west edge
     - second conversion stage, slice output register
   * - 8
     - top, west strip
     - writeback output register

A beat sampled at edge 1 that merges with no wait is written back at edge 8
and sampled outside at edge 9: the return path length P is 8 cycles, and
three cycles are left for a wait at the writeback port. The forward path from
the operand port to the L1 request has no latency limit.

At a merge width M of 2, staging is written in two cycles, edges 5 and 6, so
the first writeback of a beat that merges with no wait is sampled at edge 10.
The credit limit counts that cycle as a wait at the writeback port, so P and
the slack keep their values.

Merge sequencer
---------------

The return queue holds 128 beats in four 64x256 macros. The slot is the data
tag: bank = tag[0] and row = tag[6:1]. Bank 0 holds the even slots in two
macros (bits 255:0 and 511:256) and bank 1 the odd ones. The eight slices'
queues hold the same contents, because every slice receives every beat and
every merge command.

The merge sequencer keeps a presence bit for each slot and the read pointer,
which is the next slot to merge in tag order. Each cycle it merges at most one
beat:

- if the beat at the input register is for the read pointer's slot and that
  fetch's staging buffer is free, the beat bypasses the queue;
- otherwise, if the read pointer's beat is present and its bank is not being
  written in this cycle, it is read from the queue;
- a beat that is not bypassed is written at its slot and sets its presence
  bit.

When a write and a read fall in one bank, the write wins and the read waits a
cycle. A fetch merges into staging buffer ``fetch[0]`` of each lane, so one
fetch merges while the one before it writes back. The buffer becomes free
once the previous fetch of the same parity has converted its last component,
and a zero-request fetch holds its buffer until its last component too. The
merge sequencer applies that condition to a queue read as well as to a
bypass.

At M = 2 every beat takes two merge cycles. In the first, the sequencer
decides as above and the slices place element dwords 0 and 1 of each lane.
In the second, the sequencer decides no merge, and each slice repeats the
command by itself with its merge input register held, placing dwords 2 and
3. The read pointer moves on after the first cycle, and the fetch counts as
merged after the second. A beat that arrives during a second cycle cannot
bypass, so it is written to the queue and read in the next cycle.

With in-order returns the credit limit lets every data beat merge on
arrival at M = 4, so every beat bypasses the queue. At M = 2 a beat merges
on arrival, or from the queue at most two cycles after it when the merge is
still busy with the beats before it. Only the beat at the read pointer then
waits in the queue, and the beat written while it is read falls in the other
bank, so the read never waits. Longer waits in the queue and bank conflicts
come into play only after a beat out of order, and the testbench's
reordered-return run is what exercises them.

Credit limit
------------

Credits are granted against the unit's capacity, not only against free
slots. The L1 may hold any credited beat as long as it likes and then send
all of them back to back, so only beats that have arrived constrain what the
rest can do. The credit logic walks the issued requests in order and grants
the credit for the next one only if, when every credited beat still owed
arrives one per cycle right after the last one that arrived, each beat still
merges in the cycle its merge is planned, and every fetch that such a train
completes starts its writeback within the slack of three cycles. Because
returns are in order, the unit knows what each credited beat brings: whether
it starts or ends a fetch, and that fetch's component count *C*.

The logic keeps two figures of that worst case, measured from the arrival of
the last credited beat: the writeback backlog *W* (cycles of writeback port
occupancy beyond P) and, for each staging buffer, the wait until a merge into
it is allowed. Each credit ages both by one cycle, or by two when nothing is
owed, since the new beat cannot arrive sooner. A credit that ends a fetch
needs *W* at most 3 and adds the fetch's *C*; a credit that starts a fetch
needs its staging buffer free by that beat's merge. A zero-request fetch takes
one decision cycle without a credit and adds its own *C*. While a beat is owed the figures do not age with the
clock, because a late beat delays its own bookings by as much as it delays
the train. When nothing is owed and the L1 return input register is empty,
they are taken from the actual state of the writeback sequencer. A fill beat
uses one arrival cycle and nothing else. The counters and conditions are
given in full in *Geyser-VFU protocol models*, Credit rule.

Since a later arrival can only shorten every wait, a credit that was safe
when granted stays safe. At M = 4 a coalesced vec4 FP32 stream (8 beats, 4
components) is never held back, because its backlog returns to zero before
the next fetch ends. Fetches with fewer beats than components are held to
what the writeback port can take, and the more so the longer the L1's
latency, because their credits wait for beats to arrive.

At M = 2 the worst train must also fit the merge, which takes two cycles for
every data beat while the beats can arrive one a cycle. A data credit is
granted only if its beat, arriving right after the owed ones, merges at most
two cycles after its arrival. The logic finds that delay *D* from the merge
state (a second merge cycle in progress, a beat waiting in the queue, a data
beat in the L1 return input register) and the number of credits still owed.
These follow the L1 as it holds or sends beats, so the delay is not a
predicted figure. Because the L1 sees a credit one edge after it is
registered, the new beat arrives three cycles after the decision at the
earliest. The test allows at most two owed credits when a data credit is
granted, so at most three data credits are out. A fetch that such a beat ends
books the writeback port from *D* + 1 cycles after the beat's arrival, since
its second merge cycle comes first, and *D* + 1 fits in the slack. A coalesced
vec4 FP32 stream then runs at one beat every two cycles, or 16 cycles a fetch,
as long as the L1 uses each credit at most three edges after it is granted
(*Geyser-VFU interface*, L1 request and return). A later use only slows the
stream.

The limit was checked at both merge widths in the Murphi model of the return
pipeline, which covers arrival trains at the smallest size at which requests
collide.

Front end and descriptor cache
------------------------------

The tag array has 128 entries, indexed by descriptor index bits 6:0, each with
a valid bit, the tag (index bits 9:7) and the component count. On a miss the
front end stalls the operand port, issues a fill request for the line at
``table_base + 16 * index`` (rounded down to its line, modulo 2**48) with tag
{1, index[6:0]}, and waits for the fill beat. The slices write the 16 bytes at byte
16 * index[1:0] of the beat into their descriptor macros; the tag array
captures the component count from the same beat. The front end then looks the
index up again, and it hits.

An invalidate clears every valid bit. It is taken in order with the fetches
around it: those taken before it have already looked up their descriptors.
A fill and a lookup of the same entry never meet, because the front end stalls
while its fill is in flight. The operand port is held off while ``ENABLE`` is clear and while the fetch
table is full. An instruction taken while both coalescer address sets are
reserved waits in the operand register until one is free. The front end reads
the tag array a cycle before the hit check, so it takes at most one
instruction every three cycles, which a vec4 FP32 stream at 8 cycles per
fetch never notices. A fill request's line is formed from the table base as
read in that cycle.

Fetch table
-----------

The fetch table has 16 entries, given out in order at dispatch. An entry holds
the destination, component count, request count and state of its fetch. It
is freed at the ``clk`` edge at which the slices sample the fetch's last
writeback command, four cycles before that writeback is sampled at the west
pins, so more than 16 taken fetches can be short of their writeback at the
port. With 16 fetches in flight and 128 tags, a vec4 FP32 stream keeps its 8
cycles per fetch while the L1 returns a beat within about 100 cycles of its
request; the workload run measures it at a stated latency.

Resets and the ring crossing
----------------------------

Each reset is synchronised by a two-flop synchroniser on assertion and on
release, so the internal resets and the port gating start and end at an edge
of their own clock. The synchronised core reset forces ``op_ready``,
``l1req_valid``, ``wb_valid`` and ``l1rsp_credit`` low after their
registers, forces every clock gate open, and reaches the slices through two
more register stages. A ``rst_n`` pulse of 8 cycles covers the synchroniser,
that pipeline and a full cycle of reset in every slice.

A ring access crosses to the core through a four-phase handshake. The ring
side holds the access (kind, register number and data) and raises its request;
the core side sees it through a two-flop synchroniser, performs the access,
holds the read data and raises its acknowledge; the ring side sees that
through its own synchroniser, captures the read data and drops its request;
the core drops its acknowledge; the ring side sees it low, sends the reply,
and is idle. The ring reset returns both sides to idle. A core reset alone
leaves the core side's acknowledge and read data as they are, so that the
handshake of an access in flight completes. The core side ignores a request
while the ring domain is in reset, which it learns through a synchroniser of
``ring_rst_n``. A ``ring_rst_n`` pulse of 4 ring cycles (20
core cycles) is long enough for the core side to see the request fall and to
drop its acknowledge, so that after either reset alone an access is
performed exactly once or not at all.

Floorplan
---------

ASAP7 routes M7 vertically and the slices use only M1 to M6, so the top can
cross a slice only from north to south on M7. East-west traffic at the top
must go through the channels between slices, and the floorplan keeps it
inside the slices. The top is twice as tall as it is wide, with the eight
slices in one column, ``u_slice_0`` at the north, channels of at most 12 um,
a west strip for the port registers, front end, coalescer and writeback, an
east strip for the L1 registers, credit logic, merge sequencer and the beat
trunk, and north and south margins for the ring and scan pins. The beat runs
up and down the east strip and enters each slice on its east edge (DR-8).
Inside a slice the data flows from east to west: the four queue macros form
two facing pairs (orientations MY and R0, pins on M4 toward the channel
between them), then the crossbar and staging, the converters, and the
descriptor macros and address generators by the west edge. The sizes, which
the first synthesis set, are in *Geyser-VFU implementation*, Slice floorplan
and Top floorplan.

Slice utilization is standard-cell area, taps included and fill and decap
excluded, over the core area not covered by macros and their halos. It is
48% at RTL freeze.

Clocking
--------

``clk`` clocks the whole core, both levels. Each slice has its own tree from
its ``clk`` pin, and the top's tree drives the eight slice pins, balanced
against each slice's insertion delay, and the top's own registers. The SRAM
clocks are placed early (about 60 to 100 ps ahead of the flops) to meet the
macros' 50 ps input hold without buffers and to give the read path time.
``ring_clk`` clocks only the ring node and the ring side of the crossing. In
mode ``scan_shift`` both clocks run at 100 MHz and ``scan_en`` is 1; every
clock gate's test enable is ``scan_en``.

Every top-level port is registered right behind its pin, and every slice
port inside the slice at its edge, so each path across the boundary is one
cycle of wire between two registers. The exceptions are ``ring_in_valid``
and ``ring_in_data``, which also decide at the pins whether byte 0 of a packet
is forwarded, within the ring's 2.0 ns budget. The top takes about 70% of
that cycle; *Geyser-VFU timing constraints* derives the budgets.

Power
-----

There is one supply, VDD and VSS. The slice grid has M1 and M2 rails and M5
and M6 straps, with its pins on M6; the top has an M8 and M9 mesh over the
die with via stacks to the slices' M6 pins. The 3% static drop per rail is
shared as 2% for the top and 1% for the slice. The SRAMs draw 2.5 mW for each
64x256 macro and 1.5 mW for each 128x64 macro. Because the slices' current
flows through the top's mesh, the top's analysis loads each slice with the
power of its own sign-off run at its supply pins, and fails if a slice draws
none; the two levels' drops are then added (DR-15).

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - item
     - value
     - from
   * - return path length P
     - 8 cycles
     - stage table above
   * - slack at the writeback port
     - 3 cycles
     - 11-cycle bound less P
   * - return queue
     - 128 beats
     - tags 0 to 127
   * - fetch table
     - 16 entries
     - 128 beats of vec4 FP32 in flight
   * - merge width M
     - 4 dwords a cycle, or 2
     - ``MERGE_WIDTH``, set after synthesis; see the run records
   * - vec4 FP32 fetch at one beat a cycle
     - 8 cycles at M = 4, 16 at M = 2
     - 8 beats, each merged in 4 / M cycles
   * - merge delay of a data beat at M = 2
     - 2 cycles at most
     - *D* + 1 within the slack of 3
   * - data credits out at M = 2
     - 3 at most
     - a credit decided in cycle *t* and used three edges after it is
       granted brings its beat in cycle *t* + 5, and a beat every two cycles
       then needs two owed credits beside the new one
   * - credits held by the L1
     - 128 at most
     - one per issued request still owed
