Geyser-VFU interface
====================

Geyser-VFU has two clocks, ``clk`` for the core and ``ring_clk`` for the
configuration ring, and one reset for each. This page gives what you see at
every port of ``geyser_vfu`` and of the slice ``vfu_slice``, the registers,
and the obligations of the scheduler, the L1 and the ring master. Where two
requests can meet on one address or resource, the outcome is given here.

Every input is sampled, and every output changes, on the rising edge of its
clock. A transfer on a valid/ready pair completes at an edge where both are
high. "Edge *n*" counts rising edges of ``clk``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - edge
     - meaning
   * - ``clk``
     - in
     - west
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - west
     - core reset, active low, asynchronous to ``clk``
   * - ``op_valid``
     - in
     - west
     - an instruction is offered
   * - ``op_ready``
     - out
     - west
     - the unit takes the instruction at this edge
   * - ``op_instr[63:0]``
     - in
     - west
     - instruction word
   * - ``op_index[1023:0]``
     - in
     - west
     - element index of lane *n* in bits 32n+31 to 32n
   * - ``wb_valid``
     - out
     - west
     - one writeback this cycle
   * - ``wb_mask[31:0]``
     - out
     - west
     - bit *n* set for each active lane
   * - ``wb_dest[7:0]``
     - out
     - west
     - destination register plus component number, modulo 256
   * - ``wb_data[1023:0]``
     - out
     - west
     - 32-bit result of lane *n* in bits 32n+31 to 32n
   * - ``l1req_valid``
     - out
     - east
     - a line request is offered
   * - ``l1req_ready``
     - in
     - east
     - the L1 takes the request at this edge
   * - ``l1req_addr[47:0]``
     - out
     - east
     - byte address of the 64-byte line, bits 5:0 zero
   * - ``l1req_tag[7:0]``
     - out
     - east
     - request tag, returned with the beat
   * - ``l1rsp_valid``
     - in
     - east
     - a return beat is present
   * - ``l1rsp_tag[7:0]``
     - in
     - east
     - tag of the request that the beat answers
   * - ``l1rsp_data[511:0]``
     - in
     - east
     - the line, byte *i* in bits 8i+7 to 8i
   * - ``l1rsp_credit``
     - out
     - east
     - grants the L1 one credit at this edge
   * - ``ring_clk``
     - in
     - north
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - north
     - ring reset, active low, asynchronous to ``ring_clk``
   * - ``ring_in_valid``
     - in
     - north
     - a packet byte is present on ``ring_in_data``
   * - ``ring_in_data[7:0]``
     - in
     - north
     - packet byte
   * - ``ring_out_valid``
     - out
     - south
     - a packet byte is present on ``ring_out_data``
   * - ``ring_out_data[7:0]``
     - out
     - south
     - packet byte
   * - ``scan_en``
     - in
     - north
     - scan shift enable; held at 0 in mode ``func``
   * - ``scan_in[39:0]``
     - in
     - north
     - scan chain inputs
   * - ``scan_out[39:0]``
     - out
     - south
     - scan chain outputs

Lanes 4k to 4k+3 belong to slice *k*. Their bits of ``op_index``,
``wb_mask`` and ``wb_data`` have their pins on the west edge at slice *k*'s
height. Scan chains 4k to 4k+3 run through slice *k*, chains 32 to 38 through
the top's ``clk`` registers and chain 39 through its ``ring_clk`` registers.
Scan is inserted after synthesis, so the RTL ties ``scan_out`` low.

Instruction word
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 31:0
     - mask
     - active lanes, bit *n* for lane *n*
   * - 32
     - opcode
     - 0 fetch, 1 invalidate the descriptor cache
   * - 42:33
     - index
     - descriptor index, 0 to 1023
   * - 50:43
     - dest
     - destination register of component 0
   * - 62:51
     - offset
     - byte offset added to every lane's address
   * - 63
     - reserved
     - must be 0

An invalidate uses no other field and writes nothing back.

Descriptor
----------

Descriptor *i* is the 16 bytes at ``table_base + 16 i``, little-endian, and
is read through the L1 like data.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 47:0
     - base
     - byte address of record 0
   * - 79:48
     - count
     - number of records; a lane whose index is at or past it reads zero
   * - 95:80
     - stride
     - bytes from one record to the next
   * - 97:96
     - size
     - component size: 0 8 bits, 1 16 bits, 2 32 bits, 3 packed 10:10:10:2
   * - 100:98
     - type
     - 0 unorm, 1 snorm, 2 uint, 3 sint, 4 float; 5 to 7 are read as uint
   * - 102:101
     - components
     - number of components minus one
   * - 127:103
     - reserved
     - ignored

The specification gives the address, alignment and conversion rules.

Writeback
---------

A fetch with *C* components writes back *C* times, in component order and in
consecutive cycles, and fetches write back in the order in which they were
taken. Writeback *c* carries component *c* of every lane, ``wb_dest`` = dest +
*c* and ``wb_mask`` = the instruction's mask. A lane whose mask bit is clear,
or whose index is at or past the record count, has ``wb_data`` zero. There is
no back-pressure on the writeback port.

L1 request and return
---------------------

The unit holds ``l1req_valid``, ``l1req_addr`` and ``l1req_tag`` stable until
the L1 takes the request. Tag bit 7 is 0 for a data request, whose bits 6:0
name a return-queue slot, and 1 for a descriptor fill, whose bits 6:0 name
the descriptor cache entry. Data tags are given out in issue order, 0, 1, 2
and so on modulo 128, starting at 0 after a core reset.

The L1 must keep these rules:

- It returns one beat for each request, with the request's tag, in the order
  in which it took the requests. This covers fills and data alike.
- It sends at most one beat a cycle, and only while it holds a credit. Each
  beat uses one credit. A credit granted at edge *n* can be used by a beat
  sampled at edge *n* + 1 at the earliest.
- A beat for a request taken at edge *n* is sampled at edge *n* + 2 at the
  earliest.
- While ``rst_n`` is low it discards every credit that it holds and every
  beat that it still owes the unit, ignores ``l1req_valid`` and
  ``l1rsp_credit``, and sends nothing. It starts again with no credits.

The unit grants credits only for requests that the L1 has taken and not yet
answered, and never lets the L1 hold more than 128 credits.
Every beat that it receives gives back its credit by this rule, whether the
beat is used or dropped. Under these rules every fetch writes back its first
component at most 11 cycles after its last beat: the beat is sampled at edge
*n* and ``wb_valid`` is high for that fetch at the latest at edge *n* + 11.

At M = 2 the unit keeps at most three data credits out. A coalesced vec4 FP32
stream then takes 16 cycles a fetch only if the L1, once it has the beat,
uses each credit granted at edge *n* by a beat sampled at edge *n* + 3 at the
latest. A later use slows the stream, and every rule above and the 11-cycle
bound still hold. At M = 4 the credits never hold that stream back.

Beats that break the order rule
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - beat
     - outcome
   * - a data beat for an issued slot that has not yet arrived, out of order
     - written at its slot and merged in its turn, so the data stays right;
       sets ``STATUS.ORDER``; the 11-cycle bound does not hold until no beat
       is owed and no fetch is in flight
   * - a data beat for a slot with no request in flight, or a second beat for
       a slot whose beat is already held
     - dropped; sets ``STATUS.DROPPED``
   * - a fill beat when no fill is in flight, or for another entry
     - dropped; sets ``STATUS.DROPPED``
   * - any beat while the core is in reset
     - ignored; no credit is given back

Configuration ring
------------------

Every shader core has one unit, and the 96 units form one daisy chain from the
ring master: its output feeds the first unit's ``ring_in``, each unit's
``ring_out`` feeds the next, and the last returns to the master. A packet is
six bytes on six consecutive ``ring_clk`` cycles with ``ring_in_valid`` high,
and ``ring_in_valid`` is low for at least one cycle between packets.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - byte
     - contents
   * - 0
     - bits 7:6 kind (0 read request, 1 write request, 2 read reply, 3 write
       reply); bits 5:0 register number
   * - 1
     - hops: the request is for the unit that receives it with hops 0
   * - 2 to 5
     - data, least significant byte first; zero in a read request and in a
       write reply

A unit forwards every packet that is not for it to ``ring_out``. It must see
the hops byte before it can pass byte 0 on, so it puts a byte sampled at a
``ring_clk`` edge on ``ring_out`` from the next edge, and the next unit
samples it two edges later. Hops are decreased by one in a request and
left unchanged in a reply. It takes a request with hops 0, performs the access in
the core, and then sends a reply of the same register number with hops 0: the
read data, or zero after a write. The ring master must keep one access outstanding on
the whole ring and send the next request only after the reply has come back.
A unit whose core is in reset holds the access until the core leaves reset,
so a configuration written during a core reset lands after it.

Two cases that the master's rule excludes still have a fixed outcome: a
request for this unit that arrives before its previous reply has been sent is
dropped without a reply, and a packet that arrives while the unit is sending a
reply is dropped.

Registers
---------

The registers are in the core domain. A core reset clears them. A ring reset
leaves them as they are.

.. list-table::
   :header-rows: 1
   :widths: 10 20 15 55

   * - number
     - name
     - access
     - contents
   * - 0
     - ``TABLE_BASE_LO``
     - read, write
     - descriptor table base, bits 31:6
   * - 1
     - ``TABLE_BASE_HI``
     - read, write
     - descriptor table base, bits 47:32 in bits 15:0
   * - 2
     - ``CONTROL``
     - read, write
     - bit 0 ``ENABLE``: the unit takes instructions only while it is set
   * - 3
     - ``STATUS``
     - read, write 1 to clear
     - bit 0 ``ORDER``, bit 1 ``DROPPED``; both sticky
   * - 4 to 63
     - none
     - read
     - read as zero; writes are ignored and still replied to

Bits that the table does not list read as zero, and writes to them are
ignored. A write to ``TABLE_BASE_LO`` or ``TABLE_BASE_HI`` is seen by the next
descriptor fill that is formed after the write's reply. A fill already issued
keeps the old base, and entries already in the descriptor cache stay valid:
issue an invalidate after you change the base. A read and a write of one
register cannot meet, because the master keeps one access outstanding. A ring
write to ``STATUS`` in the cycle in which the core sets a bit leaves that bit
set.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - reset
     - minimum low time
     - effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears the core and slices: descriptor valid bits, fetches, tags,
       credits, registers; drops every instruction not yet written back
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - clears the ring node and the ring side of the crossing; an access in
       flight is performed once or not at all, and gets no reply

Both resets are synchronised to their own clock on assertion and on release,
so every port changes only at an edge of its clock. The core reset takes
effect at the third ``clk`` edge after ``rst_n`` falls and ends at the third
edge after it rises. ``op_ready``, ``wb_valid``, ``l1req_valid`` and
``l1rsp_credit`` are gated behind their registers, so they are already low
when sampled at the edge at which the reset takes effect, and stay low until
it ends. ``l1rsp_valid`` is ignored from that edge. Instructions that the
unit had taken before it are lost, so the scheduler must not count on their
writebacks.

The ring reset likewise takes effect at the third ``ring_clk`` edge after
``ring_rst_n`` falls and ends at the third edge after it rises.
``ring_out_valid`` is a register output that changes at the edge at which the
reset takes effect, so that edge can still sample one byte of a packet being
cut. It is low when sampled at every later edge until the reset ends, and a
packet may start at the edge at which it ends.

A core reset alone leaves the ring node running, and the handshake of an
access in flight completes. What the access does depends on whether the core
performed it before the edge at which the reset takes effect:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - access
     - performed before the reset takes effect
     - not yet performed
   * - read
     - the reply carries the value that the register held when the core
       performed the read
     - performed once the core leaves reset, and the reply carries the value
       read then
   * - write
     - the reset clears the register again, and the write is not repeated
     - performed once the core leaves reset, so the written value lands

The reply does not show which case applied. After a write that meets a
core reset you read back either the reset value or the written one, and a
read that meets a core reset replies with either the value from before the
reset or the value read after it, never a mixture of the two. A read reply
that leaves the unit while the core is still in reset carries the value from
before the reset.

A ring reset alone lets the core run on. Its side of an access in flight
returns to idle, the core completes or abandons the access, and the master,
which gets no reply, must issue the access again once ``ring_rst_n`` is high.

Scheduler and master obligations
--------------------------------

- The scheduler keeps ``op_valid``, ``op_instr`` and ``op_index`` stable from
  the cycle it raises ``op_valid`` until the transfer.
- The scheduler counts writebacks to release registers; a fetch writes back
  exactly its component count.
- The ring master keeps one access outstanding on the whole ring.

Slice ports
-----------

``vfu_slice`` is placed eight times. The top drives every slice with the same
signals except ``disp_index``, ``disp_active`` and ``notice_parts``, which are
per slice. All inputs are registered inside the slice at its edge, and all
outputs come from registers at its edge.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - edge
     - meaning
   * - ``clk``
     - in
     - north
     - core clock
   * - ``rst_n``
     - in
     - west
     - synchronous reset from the top's reset pipeline, active low
   * - ``scan_en``
     - in
     - west
     - scan shift enable
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - west
     - the slice's four chains
   * - ``disp_valid``
     - in
     - west
     - a fetch is dispatched
   * - ``disp_fetch[3:0]``
     - in
     - west
     - its fetch-table entry
   * - ``disp_entry[6:0]``
     - in
     - west
     - descriptor cache entry
   * - ``disp_offset[11:0]``
     - in
     - west
     - instruction byte offset
   * - ``disp_active[3:0]``
     - in
     - west
     - mask bits of the slice's four lanes
   * - ``disp_index[127:0]``
     - in
     - west
     - indices of the slice's four lanes
   * - ``addr_valid``
     - out
     - north
     - lane results of the oldest dispatched fetch are present
   * - ``addr_live[3:0]``
     - out
     - north
     - lane is active and inside the record count
   * - ``addr_straddle[3:0]``
     - out
     - north
     - the lane's element covers two lines
   * - ``addr_line[167:0]``
     - out
     - north
     - line address (address bits 47:6) of lane *l* in bits 42l+41 to 42l
   * - ``addr_same[2:0]``
     - out
     - north
     - bit *l* - 1: lane *l*'s line equals lane *l* - 1's line, a cycle after
       ``addr_valid``
   * - ``addr_next[2:0]``
     - out
     - north
     - bit *l* - 1: lane *l*'s line is one above lane *l* - 1's line, a cycle
       after ``addr_valid``
   * - ``notice_valid``
     - in
     - north
     - a request has issued
   * - ``notice_fetch[3:0]``
     - in
     - north
     - its fetch
   * - ``notice_tag[6:0]``
     - in
     - north
     - its return-queue slot
   * - ``notice_parts[7:0]``
     - in
     - north
     - bit 2l+p: the request covers part *p* of lane *l*
   * - ``beat_valid``
     - in
     - east
     - an accepted data beat, to be written at ``beat_slot``
   * - ``beat_fill``
     - in
     - east
     - an accepted fill beat for entry ``beat_slot``
   * - ``beat_slot[6:0]``
     - in
     - east
     - queue slot or descriptor entry
   * - ``beat_data[511:0]``
     - in
     - east
     - the line
   * - ``merge_valid``
     - in
     - east
     - merge one beat this cycle
   * - ``merge_bypass``
     - in
     - east
     - take the beat from ``beat_data`` of this cycle instead of the queue
   * - ``merge_slot[6:0]``
     - in
     - east
     - the slot to merge
   * - ``merge_fetch[3:0]``
     - in
     - east
     - the slot's fetch
   * - ``wbcmd_valid``
     - in
     - west
     - convert one component
   * - ``wbcmd_fetch[3:0]``
     - in
     - west
     - fetch to convert
   * - ``wbcmd_component[1:0]``
     - in
     - west
     - component number
   * - ``wbout_mask[3:0]``
     - out
     - west
     - mask bits of the slice's lanes for that writeback
   * - ``wbout_data[127:0]``
     - out
     - west
     - results of the slice's lanes

A queue write (``beat_valid`` without bypass) and a queue read (``merge_valid``
without bypass) in one cycle must fall in different banks (slot bit 0). The
top's merge sequencer never sends both into one bank: the write wins and the
read waits a cycle. At a merge width of 2 the slice repeats each merge
command by itself in the next cycle, so ``merge_valid`` is never high in two
consecutive cycles. ``beat_fill`` and ``disp_valid`` never meet in one cycle,
because the front end dispatches nothing while a fill is in flight. The
specification gives the latency from each slice input to its effect.
