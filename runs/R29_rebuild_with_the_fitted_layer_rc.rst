R29: both levels rebuilt from an empty folder, the top with the fitted layer RC
==============================================================================

The machine was replaced before R29, and its build folder was empty. R29
ran make from synthesis: the slice on commit ``52396fe`` with the
working tree's ``source_rc`` procedure (a no-op for the slice), and the
top on commit ``68809ab``, whose plan sources the layer RC fitted to the
slice's extraction (``flow/setup/layer_rc.tcl``) over the kit's. Threads:
the slice eight, its sign-off run three, the top twelve.

The slice
---------

``make slice-abstract slice-final THREADS=8`` repeated R24's figures stage
by stage (synthesis 30,994 instances, tree -30.2 ps, global route -63.9 ps,
the ECO's route clean, -78.5 ps extracted, 87,621 final instances, clock
skew 185.6 ps at SS) and wrote the views. The final clock report fails on
its known misses. ``make slice-signoff THREADS=3``:

.. code-block:: text

   SIGNOFF OPEN vfu_slice (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with R28's figures (return latency 11, power 43.127 mW, setup -78.5 ps,
hold +1.0 ps). ``make scan-sim-slice`` passed. The RC and global-route
checks of the slice were not run: the loop that ran them at three threads
rebuilt the slice's global route stage at three threads after the stage's
script had changed, and was stopped; the stage was run again at eight
threads (-63.9 ps, as before), but whether its database is byte-identical
to the morning's was not checked, since that file had been overwritten.

The top with the fitted layer RC
--------------------------------

.. list-table:: The top, slow corner, estimated wires
   :header-rows: 1

   * - stage
     - R27 run 2, kit's RC
     - R29, fitted RC
   * - placement, WNS / TNS
     - -42.4 ps / -0.63 ns
     - -79.3 ps / -1.42 ns
   * - tree, mean flop arrival
     - 929.8 ps
     - 1013.8 ps
   * - clock tree stage, setup / hold
     - -143.5 / -73.9 ps
     - -165.4 / -114.1 ps
   * - global route, first timing
     - -71.2 ps
     - -78.8 ps
   * - global route, after repair, setup / hold SS / hold FF
     - -61.5 / -9.3 / -41.7 ps
     - -82.5 / -43.8 / -32.7 ps

The figures are not like for like: the fit reads wires 8 to 26% heavier
on M3 to M6, so every estimate is later. The tree is 84 ps deeper on the
same placement method, and the slices lead by 449.8 to 458.0 ps.

The global route stage's ``repair_design`` stopped in its first pass on
GRT-0183 (heap underflow in 3D maze routing) on net ``_35574_``, from a
channel cell at (75.0, 165.6) um to four loads in the west strip 60 um
away, which the first global route had routed. A second ``repair_design``
in the same session aborted in the router (signal 6). Commit ``6cc5f56``
makes the stage record such a net and run itself again in a new session
with the net and its cells kept out of the repairs; its second session
ran to the end:

.. code-block:: text

   stage: repair_design stopped on net _35574_ (GRT-0183), starting session 2 with it kept out
   stage: session 2, 6 nets and cells kept out of the repairs
   timing: global_route slow setup WNS -82.5 ps TNS -3486.9 ps hold WNS -43.8 ps TNS -528.8 ps
   timing: global_route fast setup WNS 155.0 ps TNS 0.0 ps hold WNS -32.7 ps TNS -399.5 ps
   Error: global_route.tcl, 122 timing: setup -82.5 ps, hold -43.8 ps at global route, past the 70 ps that detailed routing may start from

The stage saved ``5_global_route_failed.odb``. The top therefore has no
route with the fitted RC, and whether the fit narrows R28's 171.6 ps
between global route and extraction is not known. The failing paths at
global route were not read.
