Geyser-VFU timing constraints
=============================

Geyser-VFU is timed at two levels, the slice ``vfu_slice`` and the top
``geyser_vfu``, each in two sign-off modes. The SDC is in ps and fF, the units
of the ASAP7 libraries. Each level has one body of constraints, arranged by
clock and interface, and a short file for each mode that sets the periods and
sources it.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - file
     - use
   * - ``constraints/<level>/func.sdc``
     - sign-off, functional mode, ``scan_en`` held at 0
   * - ``constraints/<level>/scan_shift.sdc``
     - sign-off, scan shift, ``scan_en`` held at 1
   * - ``constraints/<level>/flow.sdc``
     - implementation flow, functional periods with ``scan_en`` free
   * - ``constraints/geyser_vfu/top.sdc``, ``constraints/vfu_slice/slice.sdc``
     - the body of each level
   * - ``constraints/variation.sdc``
     - derates and the slew limit of both levels

The flow reads ``flow.sdc``. Because ``scan_en`` is free there, the shift paths
through the scan inputs of the flops are timed at the functional period
beside the capture paths, so one SDC gets hold repair on both, and the setup
it asks for is tighter than that of scan shift at every port. The sign-off
configurations ``signoff/geyser_vfu.toml`` and ``signoff/vfu_slice.toml`` read
the two mode files.

Clocks and variation
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - clock
     - ``func``
     - ``scan_shift``
     - notes
   * - ``clk``
     - 1000 ps
     - 10000 ps
     - both levels
   * - ``ring_clk``
     - 5000 ps
     - 10000 ps
     - top only, asynchronous to ``clk``

Every clock has a setup uncertainty of 30 ps and a hold uncertainty of 8 ps.
Cell and net delays are derated by 5% early and late. The SRAM macros
(``fakeram7_64x256``, ``fakeram7_128x64``) have only a typical view, so their
cell delays are derated by 10% each way and their setup and hold checks are
raised by 10%. Paths through them are estimates.

Every pin is held to a slew of 200 ps, a fifth of the core period and below
the 227 ps limit that the SRAM views give their pins. The limit is set on the
whole design and not with ``-clock_path``, since the clock tree is held to
the tighter clock slew limit of sign-off.

Top-level port budgets
----------------------

Every top-level port is registered right behind its pin. Each budget is the
time outside the unit, counted from the mean clock arrival at the unit's
registers (``at_mean_arrival`` of the sign-off library), so a clock tree that
is early or late as a whole does not move it. Minimum delays are 0 ps at every
port. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives
4 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 40 10 14 14

   * - interface
     - ports
     - clock
     - ``func``
     - ``scan_shift``
   * - operands
     - ``op_valid``, ``op_instr``, ``op_index`` in
     - ``clk``
     - 450 ps
     - 3000 ps
   * -
     - ``op_ready`` out
     - ``clk``
     - 500 ps
     - 3000 ps
   * - writeback
     - ``wb_valid``, ``wb_mask``, ``wb_dest``, ``wb_data`` out
     - ``clk``
     - 500 ps
     - 3000 ps
   * - L1 request
     - ``l1req_valid``, ``l1req_addr``, ``l1req_tag`` out
     - ``clk``
     - 500 ps
     - 3000 ps
   * -
     - ``l1req_ready`` in
     - ``clk``
     - 550 ps
     - 3000 ps
   * - L1 return
     - ``l1rsp_valid``, ``l1rsp_tag``, ``l1rsp_data`` in
     - ``clk``
     - 550 ps
     - 3000 ps
   * -
     - ``l1rsp_credit`` out
     - ``clk``
     - 500 ps
     - 3000 ps
   * - ring
     - ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``,
       ``ring_out_data`` out
     - ``ring_clk``
     - 2000 ps
     - 3000 ps
   * - scan
     - ``scan_in``, ``scan_out`` bits 0 to 38
     - ``clk``
     - 300 ps
     - 3000 ps
   * -
     - ``scan_in[39]``, ``scan_out[39]``
     - ``ring_clk``
     - 1500 ps
     - 3000 ps

In scan shift every port gets 30% of the 10 ns period. The scan ports keep the
same share of their clock's period in the functional mode, where their paths
are timed although nothing is shifted. Chain 39 runs through the ring
registers, so its ports are timed on ``ring_clk``.

In the flow, ``scan_en`` is free. It has an input delay of 0 ps, and its paths
are bounded by a maximum delay of 10000 ps, one period of the shift clock,
because the tester changes it only at a shift clock edge. Timed against the
functional period, its fan-out to every scan flop and clock gate would be
the worst path of the slice. Both sign-off modes hold it constant.

Slice partition budgets
-----------------------

Every slice input is registered inside the slice at its edge, and every
slice output comes from a register there. The far end of each of these paths
is a register in the top. A path across the slice edge is therefore one
register-to-register cycle of ``clk``, and the two levels share it. The top
takes 70% of the cycle, because its side holds the long wires along the tall
side of the die, and the slice keeps 30% for its short run between the pin
and the edge register.

With the period *T* = 1000 ps and the setup uncertainty *U* = 30 ps, the
slice's budgets follow:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - slice input
     - slice output
   * - top's share, 0.7 *T*
     - 700 ps input delay
     - 700 ps output delay
   * - left to the slice, 0.3 *T* - *U*
     - 270 ps from the pin to the edge register, setup included
     - 270 ps from the clock to the pin, clock-to-output included
   * - top's share at the four clock gate enables, 0.55 *T*
     - 550 ps input delay on ``disp_valid``, ``beat_valid``, ``beat_fill``
       and ``merge_bypass``
     -
   * - minimum delay
     - 20 ps (reset, scan in and scan enable: 0 ps)
     - 0 ps

Four inputs open the clock gates of the slice's input registers. A gate is
clocked ahead of the flops below it by the delay of its own subtree, which
the slice's tree puts at 150 to 180 ps at the slow corner, and the gate's
enable has a setup time of about 45 ps. With 270 ps the enable of the beat
input gate missed by 58.5 ps after the clock tree, with the slice's wire from
the pin to the gate at 110 ps. These four inputs are single wires that the
top drives from a register to each slice, so the top keeps 55% of their cycle
and the slice gets 420 ps.

The minimum input delay is the hold budget of the partition. Each of these
inputs is launched by a register of the top whose clock the top's tree
balances against the slice's mean insertion delay, so the earliest it can
change after the edge is that register's minimum clock-to-output: 24.8 ps
for the fastest flop of the kit (DFFHQNx1 in SLVT at the fast corner), and
more for every other. The slice therefore holds 20 ps at its pins, one figure
for both corners, and the top's flat timing and its check of the slice's
timing view judge the real hold. The reset and the scan ports keep 0 ps:
the reset comes through the top's synchroniser stages, and the scan ports
are joined to the top's chains, neither of which the budget was derived for.
A zero budget at the other inputs cost the slice about 4,000 hold buffers,
most of them east of the queue macros, where they crowd the routing.

The same share holds for every slice port, ``rst_n`` and the scan ports
included, and in scan shift it gives 7000 ps of the 10 ns period, which holds
the top's 3000 ps scan budget and its wiring to the slice. The slice's
``scan_en`` is constrained in the flow as at the top. Every slice input is
driven by ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF, as at the top.

Note that four inputs (``disp_valid``, ``beat_valid``, ``beat_fill`` and
``merge_bypass``) also open the clock gates of the slice's input registers.
Their 270 ps then ends at a clock gate enable, whose clock arrives ahead of
the flops that the gate drives.

The 700 ps on the top's side must hold the clock-to-output of the launching
register, any logic and the wire with its repeaters. Most slice inputs come
straight from a top register. The merge command (``merge_valid``,
``merge_bypass``, ``merge_slot``, ``merge_fetch``) is the exception: the merge
sequencer decides in the cycle after the L1 return register, so that command
reaches the slice's east edge from the return register through the
sequencer's decision logic and then the beat trunk. It is the tightest path
on the top's side of the edge.

The first placement of each level was timed against this split at the slow
corner, with ideal clocks and placement parasitics. The slice used at most
150 ps of its 270 ps (its output registers to the pins), and 55 ps from
``merge_bypass`` to its clock gate. The top used more than its 700 ps on
three interfaces. The top still met timing there through the slice's Liberty
view, only because the slice's side needs less than its share:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - slice input
     - arrival at the slice pin
     - slack through the slice view
   * - ``merge_valid`` (``u_slice_7``)
     - 844 ps
     - 78 ps
   * - ``disp_entry`` (``u_slice_0``)
     - 816 ps
     - 134 ps
   * - ``wbcmd_fetch`` (``u_slice_0``)
     - 815 ps
     - 116 ps
   * - ``beat_valid`` (``u_slice_0``)
     - 699 ps
     - 194 ps

The top's floorplan should bring these inside 700 ps. Otherwise the split
can move towards 80%, which the slice's first placement would carry, and
both levels must then be closed again against the new share.

Resets and the ring crossing
----------------------------

Both resets are asynchronous at the pins and reach only their two-flop
synchronisers in ``vfu_reset``: ``rst_n`` into ``clk`` (``u_core_sync``), and
``ring_rst_n`` into ``ring_clk`` (``u_ring_sync``) and into ``clk``
(``u_ring_core_sync``). The ring crossing (``u_ring_crossing``) is a
four-phase handshake. The ring side holds the access in its registers
(``hold_write``, ``hold_register`` and ``hold_data`` in the RTL, named
``access_*`` after the nets that they drive in the netlist) and raises
``request``, which the core sees through ``u_request_sync``. The core side performs the access, holds the read
data in ``read_hold`` and raises ``acknowledge``, which the ring side sees
through ``u_acknowledge_sync``.

Each reset input has an input delay of 0 ps on the clock of its first
synchroniser. It only gives the synchronisers a clocked start, so that the
flow finds no unconstrained endpoint, and the maximum delay below replaces
it.

None of these paths is cut. Each has a maximum delay that leaves clock
latency out, so that its wire stays short, and its hold check is dropped,
because the synchroniser or the handshake protects the capture. No clock
groups, false paths inside one clock or multicycle paths are used.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - paths
     - bound
     - reason
   * - from ``rst_n`` and ``ring_rst_n``
     - one ``clk`` period
     - the synchroniser sees the reset within a cycle of its arrival
   * - from ``request`` and the held access to ``clk`` registers
     - one ``clk`` period
     - the access has settled before the synchronised request, two ``clk``
       edges later, lets the core use it
   * - from ``acknowledge`` and ``read_hold`` to ``ring_clk`` registers
     - one ``clk`` period
     - the read data has settled before the synchronised acknowledge, two
       ``ring_clk`` edges later, lets the ring side capture it

The bound is the functional ``clk`` period (1000 ps) in the functional mode
and the flow, and the 10 ns period in scan shift. The crossings are listed
for sign-off in ``signoff/geyser_vfu.toml``: the resets as reset
synchronisers, ``request`` and ``acknowledge`` as synchronisers, and the held
access and read data as data qualified by those synchronisers.

Checking the constraints
------------------------

Validate a configuration after you edit it::

    signoff validate signoff/geyser_vfu.toml

Run the early checks on a synthesized netlist, each run with its own output
folder::

    signoff run signoff/vfu_slice.toml --early build/vfu_slice/1_synth.v --out build/early/vfu_slice
    signoff run signoff/geyser_vfu.toml --early build/geyser_vfu/1_synth.v --out build/early/geyser_vfu
