R7: a region for the coalescer loop, SLVT on it, and a wider middle channel
===========================================================================

After R4 to R6, the flow was extended in a scratch copy: the coalescer's
flops and every logic cell whose outputs feed only them (16,600 cells, about
2,600 um2) were fenced into one region, and after design repair the region's
cells with less than 60 ps of margin were swapped to SLVT, worst first, up
to the 28% share less a 4% reserve. Flat synthesis strips the hierarchy, so
the region had to be found by tracing fan-in from the named flops.

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 20 8

   * - try
     - RTL
     - change
     - WNS / TNS
     - SLVT
   * - A
     - cd1a408
     - region over the 20 um west strip and the 12 um middle channel
     - -738.2 ps / -200.0 ns at repair; legalisation stopped after 6 min
     - 27.5%
   * - C
     - cd1a408
     - middle channel widened to 29.70 um, region of two boxes
     - -458.9 ps / -85.5 ns at repair; legalisation failed
     - 27.0%
   * - D
     - under review
     - one box of 152.5 x 27.5 um in the middle channel, legalisation
       moves of up to 100 um
     - -695.8 ps / -115.6 ns placed (-492.6 at repair)
     - 26.4%
   * - E
     - under review
     - as D, on the next RTL
     - -863.2 ps / -139.5 ns placed (-617.9 at repair)
     - 26.5%

The global placer spreads a region of several boxes over their bounding
box, slices included, which is why C could not be legalised. The SLVT swap
gave 100 to 250 ps at repair, and the wider middle channel about half the
failure; legalisation then lost 200 to 250 ps, which was not traced.

The wider middle channel breaks the requirement of channels of at most 12 um
between slices, and even with it the top missed by about 700 ps, so none of
these changes was taken into the flow. The worst path stayed the coalescer
loop, 37 to 39 stages of which 19 to 21 are buffers and inverters: the loop
itself must be shallower before any placement can close it.
