Array on the rebuilt tile: clock tree, global route and detailed route
======================================================================

This run rebuilt the tile from RTL to its views (``make tile-abstract``, 8
threads) and then took ``cgra_array`` from synthesis through detailed
routing (``make array-final ARRAY_CORES=12``). The tile's whole sign-off
run on that build gave SIGNOFF PASS (below). The array's detailed route was
still in its last iterations, with one violation left, when the session
stopped, so there is no final database, GDS or sign-off run of the array.

Tile
----

The whole sign-off run of the rebuilt tile (``signoff run signoff/tile.toml
--out build/signoff/tile -j 3``, about 18 minutes) closed with:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 66 s
   PASS  power        3 of 3 items passed, 373 s
   PASS  slack        30 of 30 items passed, 385 s
   PASS  ir           2 of 2 items passed, 796 s
   PASS  clocks       10 of 10 items passed, 842 s
   PASS  drc          3 of 3 items passed, 1051 s
   figures: ... cell_area_um2=4070.7 power_mw=6.7972 period_ns=1 setup_slack_ns=0.002883 hold_slack_ns=0.008592
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Clock tree
----------

The strip's tree is now built without the tree builder's insertion-delay
model and padded afterwards from its root down to every leaf, and the tiles'
trunks are trimmed again on the router's wires before global route. At the
tree, with estimated parasitics, the flat core-clock skew came within the
100 ps limit at both corners:

.. code-block:: text

   clock: flat skew 76.5 ps at slow; strip registers 720.4 to 764.0 ps, tile registers 689.4 to 766.0 ps
   clock: flat skew 77.6 ps at fast; strip registers 348.2 to 400.3 ps, tile registers 357.3 to 425.8 ps

Global route
------------

Global route had no overflow. After the flow's repair at global route, with
the router's parasitics:

.. code-block:: text

   Total          3309218        634234           19.17%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 418313 um
   setup_wns_ps -21.1 setup_tns_ps -24.2 corner slow
   hold_wns_ps -32.6 hold_tns_ps -233.1 corner fast
   clock: flat skew 160.5 ps at slow; strip registers 769.6 to 921.7 ps, tile registers 761.2 to 877.2 ps
   clock: flat skew 112.8 ps at fast; strip registers 391.6 to 504.3 ps, tile registers 394.6 to 477.2 ps

.. list-table:: Array before and after the new strip balancing (flow's figures)
   :header-rows: 1

   * - Figure
     - Earlier run (``array_placement``)
     - This run
   * - Flat skew at the tree, SS and FF
     - 191.1 ps, 119.5 ps
     - 76.5 ps, 77.6 ps
   * - Flat skew at global route, SS and FF
     - 247.0 ps, 164.5 ps
     - 160.5 ps, 112.8 ps
   * - SS setup WNS at global route
     - -38.3 ps
     - -21.1 ps
   * - FF hold WNS at global route
     - -38.3 ps
     - -32.6 ps
   * - Global-route overflow
     - 0
     - 0

The skew grows from the tree to global route because the strip's registers
spread from 44 ps to 152 ps at SS once their clock nets are routed, while
the tile registers stay within 116 ps. The strip's pads are placed on
estimated wires only; a second balance of the strip on the router's
parasitics, like the one the trunks get, is the next step. Detailed routing
started on this database, since its misses are local to the strip and can
be repaired by ECO on the routed design.

Detailed route
--------------

The router's later iterations stood at one violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1.
       Completing 100% with 1 violations.

Not done
--------

- The array's final stage, GDS merge and whole sign-off run in both modes.
- An ECO stage for the remaining hold and setup misses on the routed array.
- Flat timing and flat skew by the project's scripts on the final netlists.
- The scan shift simulation on the array's netlist (it passes on the tile's
  final netlist and fails on a broken chain, see the scan checks).
- Power and IR drop of the shift workload at the array.
