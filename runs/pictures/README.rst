Placement pictures
==================

``vfu_slice_place.png`` and ``geyser_vfu_place.png`` show each level after
detailed placement (runs R3 and R4), with the supply nets hidden. They are
generated files. The detailed placement stage (``flow/scripts/detail.tcl``)
saves the full picture as ``build/<level>/reports/<level>.place.png``, and
ImageMagick scaled it down for this folder::

    convert build/vfu_slice/reports/vfu_slice.place.png -resize 1000x1000 -colors 64 runs/pictures/vfu_slice_place.png
    convert build/geyser_vfu/reports/geyser_vfu.place.png -resize 500x1000 -colors 64 runs/pictures/geyser_vfu_place.png

``vfu_slice_cts.png`` shows the slice after repair following the clock tree
(run R10), with the hold buffers of the beat inputs crowding the east edge.
The run's ``4_cts.odb`` was drawn with the same ``save_image`` command that
``flow/scripts/cts.tcl`` now ends with, into
``build/vfu_slice/reports/vfu_slice.cts.png``, and scaled down::

    convert build/vfu_slice/reports/vfu_slice.cts.png -resize 1000x1000 -colors 64 runs/pictures/vfu_slice_cts.png

In run R14 the four pictures were drawn again from that run's databases
(``vfu_slice_place.png``, ``vfu_slice_cts.png``, ``geyser_vfu_place.png``)
and ``vfu_slice_global_route.png`` was added, the routing congestion map
that ``flow/scripts/global_route.tcl`` saves as
``build/vfu_slice/reports/vfu_slice.global_route.png``, scaled the same way::

    convert build/vfu_slice/reports/vfu_slice.global_route.png -resize 1000x1000 -colors 64 runs/pictures/vfu_slice_global_route.png

``vfu_slice_final.png`` shows the slice's final layout of R14, which the
final stage (``flow/scripts/final.tcl``) saves as
``build/vfu_slice/reports/vfu_slice.final.png``, scaled the same way.

In run R15 the slice's pictures (``vfu_slice_place.png``, ``vfu_slice_cts.png``,
``vfu_slice_global_route.png``, ``vfu_slice_final.png``) and the top's
placement (``geyser_vfu_place.png``) were drawn again from that run's
databases by the same stages and scaled the same way.
``geyser_vfu_global_route.png`` is the top's congestion map from a diagnostic
global route of R15's tree-stage database (congestion allowed, three extra
iterations), saved the way ``flow/scripts/global_route.tcl`` saves it and
scaled like the top's placement picture.

In run R16 the top's placement (``geyser_vfu_place.png``) was drawn again by
its detailed placement stage, and ``geyser_vfu_cts.png`` was added, the
picture that ``flow/scripts/cts.tcl`` saves as
``build/geyser_vfu/reports/geyser_vfu.cts.png``, scaled like the placement
picture. R15's congestion map, with its overflow in the channels and the
east strip, is now ``geyser_vfu_global_route_r15.png``, and
``geyser_vfu_global_route.png`` is R16's, which the top's global route stage
saved after its repair (no overflow; the slices read as full because every
layer below M7 is closed above them), scaled the same way.

In run R18 the top's placement and tree-stage pictures (``geyser_vfu_place.png``,
``geyser_vfu_cts.png``) were drawn again by the same stages on the views of
the slice that carries its ECO, and ``vfu_slice_final.png`` by the slice's
final stage, which now reads the ECO's database, and
``geyser_vfu_global_route.png`` is R18's congestion map, which the top's
global route stage saved after its repair (no overflow, clock nets on M6
and M7); all scaled as above.

In run R19 ``geyser_vfu_global_route.png`` was replaced by the congestion map
that the top's global route stage saved after its repair with resistance-aware
layer assignment (no overflow), scaled as above.
``geyser_vfu_final.png`` is the top's final layout of R19, saved by the flow's
final script (run outside make on the routed database, without the ECO) as
``geyser_vfu.final.png``, scaled like the top's placement picture.
In run R20 ``geyser_vfu_final.png`` was replaced by the top's final layout
after its ECO under make, saved by the flow's final script (run outside make
on the ECO's database) as ``geyser_vfu.final.png`` and scaled the same way.
In run R21 ``geyser_vfu_final.png`` was replaced by the final layout of its
trial Y (R20's global route with the grid's stacks narrowed, routed and taken
through the final script outside make, without the ECO), scaled the same way.
In run R22 ``geyser_vfu_global_route.png`` was replaced by the congestion map
that the top's global route stage saved under make with the plan of commit
4a8c972 (narrow grid stacks, routing blocks beside the slices' edges; no
overflow), and ``geyser_vfu_final.png`` by the top's final layout that make
built from its route and ECO (the final stage's ``geyser_vfu.final.png``),
both scaled as above.

In run R25 ``geyser_vfu_final.png`` was replaced by the top's final layout
that ``make signoff`` built with R23's ECO (each slice's clock trimmed),
scaled as above.

In run R26 ``geyser_vfu_place.png``, ``geyser_vfu_cts.png`` and
``geyser_vfu_global_route.png`` were drawn again by the top's placement, clock
tree and global route stages on the mended RTL (the congestion map from the
global route stage that stopped at the detailed-route gate, with no
overflow), scaled as above. ``geyser_vfu_final.png`` is still R25's, on the
RTL before the mends.

In run R27 ``geyser_vfu_cts.png`` and ``geyser_vfu_global_route.png`` were
drawn again by the top's repair after the tree and its global route stage
under make on commit ``9cf6d2f`` (the congestion map of the global route
that passed the detailed-route gate, with no overflow), scaled as above.
``geyser_vfu_place.png`` is R26's; R27's placement is the same database.

In run R30 ``geyser_vfu_place.png``, ``geyser_vfu_cts.png`` and
``geyser_vfu_global_route.png`` were drawn again by the top's placement,
clock tree and global route stages under make on commit ``70cee84`` (the
plan with the fitted layer RC; the congestion map after the global route
stage's repairs), scaled as above.
``geyser_vfu_final.png`` is R30's final layout of the top on the mended RTL,
which the final stage saves as ``build/geyser_vfu/reports/geyser_vfu.final.png``,
scaled like the placement picture.
