R6: area-oriented mapping of the top
====================================

The top was synthesized with ``ABC_AREA = 1`` to test whether fewer cells
would shorten the loop's wires.

.. code-block:: text

   repair: WNS -930 ps (R4: -752 ps after repair)

Slower gates outweighed the shorter wires, so the stock mapping stays.
