R3: slice placement at 1.0 GHz
==============================

The slice was placed on a floorplan of 291.60 x 69.12 um (``make
slice-place``), larger than the plan's 256 x 60 um, which would have been
about 84% full with the synthesized cells. The queue macros form two facing
pairs (MY and R0) with 14 um channels; the descriptor macros sit by the west
edge.

.. code-block:: text

   timing: global WNS -47.4 ps TNS -47.4 ps
   timing: repair WNS 59.3 ps TNS 0.0 ps
   timing: place WNS 47.1 ps TNS 0.0 ps
   instances 36679  flops 5733  clock_gates 191  buffers 4003  taps 2620

Before the scan enable was given its own bound, the worst path of the slice
was ``scan_en`` through a chain of about 40 buffers to every scan flop,
because the flow's SDC leaves it free at the full core-clock budget. The
tester changes ``scan_en`` only at the 100 MHz shift clock, so the flow's
SDC now gives it a 0 ps input delay and a 10,000 ps bound, and the worst
slack rose to +39.5 ps and then, with the final pin placement, to +47.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - WNS at placement
     - scan enable path worst
     - +47.1 ps
   * - utilization (plan's definition)
     -
     - 49.4%
   * - SLVT share
     -
     - 0.8%

Worst paths after placement: ``beat_fill`` to its input register (+47 ps,
five repeaters from the east pin to the register near the descriptor
macros), the descriptor register to the address generator's partial
products (+57 ps), and the converter to ``wbout_data`` (+59 ps). Not run:
clock tree, hold, routing.
