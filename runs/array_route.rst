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

Second build: clock diagnosis at global route
---------------------------------------------

The whole chain ran again from an empty build folder (``make tile-abstract
NUM_CORES=8``, then ``make array-cts``, ``array-grt`` and ``array-final``
with ``ARRAY_CORES=12``). The tile came out with the same cell area
(4,070.7 um2) and its whole sign-off run gave SIGNOFF PASS with the same
figures as above (setup +2.883 ps, hold +8.592 ps, 6.7972 mW). The array's
tree and global route repeated the earlier figures to the tenth of a
picosecond (flat skew 76.5 and 77.6 ps at the tree, 160.5 and 112.8 ps at
global route, setup WNS -21.1 ps, hold WNS -32.6 ps, 418,313 um of wire).

On the rebuilt tile, ``make cell-mix-tile`` and ``make scan-check-tile``
(and the same with ``SCAN_SHIFT_ARGS="--break 2:400"``) gave:

.. code-block:: text

   cells            29993, 4070.7 um2
   hold buffers      2398, 174.8 um2, 4.29% of cell area (limit 8%)
   SLVT cells        9178, 30.60% of cells (limit 35%)
   CELL MIX PASS
   SCAN SHIFT PASS: 4 chains, 1153 shift cycles
   SCAN SHIFT FAIL: the simulation did not pass          (chain 2 cut at position 400)

A script read the global-route database with the router's parasitics and
sorted the strip's 570 clock leaves by their registers' mean arrival at SS:

.. code-block:: text

   DIAG hist 760 19      (leaves whose mean lies in 760 to 780 ps)
   DIAG hist 780 248
   DIAG hist 800 195
   DIAG hist 820 50
   DIAG hist 840 13
   DIAG hist 860 16
   DIAG hist 880 21
   DIAG hist 900 7
   DIAG hist 920 1

The late tail (58 leaves over 840 ps) hangs on a few long nets of the
strip's tree. The strip's registers reach up the west margin and the
channels towards the tiles' input pins (the entry delay lines feed the west
column), so some branches span 90 to 105 um in y, and routed round the tiles
their loads see large slews:

.. code-block:: text

   SLEW  343.3 clknet_4_12_0_clk_rise  drv BUFx12 fanout 8 bbox 26.1x103.7
   SLEW  286.2 u_stream_input/g_entry[3].entry_clk  drv ICGx1 fanout 1 bbox 7.0x89.4
   SLEW  249.1 clknet_4_14_0_clk_rise  drv BUFx12 fanout 10 bbox 10.7x105.9
   SLEW  242.5 clk_rise                drv BUFx16f (root) fanout 5 bbox 237.2x109.1
   SLEW  215.0 clknet_4_6_0_clk_rise   drv BUFx12 fanout 6 bbox 65.7x100.7

The latest register (``u_loop_controller/first[1]``, 919.8 ps) takes 147 ps
in the one stage behind ``clknet_4_12_0_clk_rise`` (input slew 342 ps), where
the placement estimate gave 68 ps; that is most of the tail.

One remedy was tried at global route in a separate work folder and
rejected: every strip clock net whose worst load slew passed 80 ps got a
BUFx12 at the centroid of its loads over 30 um from the driver (15 nets).
The strip's leaf means went from 768.5 to 872.9 ps on the first route to
764.3 to 977.4 ps after the splits, so it was not kept. The tree needs to be
built or balanced with the router's wires around the tiles in view; that is
the next step for the array's clock.

The shift simulation of the array (``scripts/scan_shift.py --level array``)
was first run on the tree-stage netlist: all 32 tile chains passed, and
every flip-flop of the top's five chains held its expected bit in all 32
order checks, but ``scan_out[32]`` to ``[36]`` read X. The stitch had left
the RTL's tie-low and the port buffer that the flow put in front of it on a
dangling net that kept the port's name, so the written netlist gave each of
those ports two drivers. The stitch now removes that buffer with its tie;
the second build of the array predates the fix and still carries the ten
cells.

Detailed route of the second build
----------------------------------

The second build's detailed route started from the same global-route
database at 12 threads. Its first iterations, with the violation count after
each, up to the last one that had ended when this record was written
(the earlier run's log was lost with its build folder):

.. code-block:: text

   iteration 0   22,802 violations   25 min 6 s
   iteration 1    6,513 violations   46 min 30 s
   iteration 2    5,138 violations   31 min 58 s
   iteration 3      860 violations   26 min 9 s
   iteration 4      286 violations   14 min 18 s

   after iteration 2:
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    152      0     98      0     12      0      5
   EOL                  0    291      0     95      0     94      0     14      0      3      0
   Metal Spacing        8    115      0    575      0    176      0     22      0      3      0
   Recheck              4    186      0    141      0     17      0      0      0      0      0
   Short                0    316      8    345      2    248      2     15      0      4      0
   eolKeepOut           0   1284      0    314      0    508      0     72      0      9      0

Global route had no overflow at 19% usage, so the router's trouble is local:
nearly all violations lie on M2 to M4, which inside the array exist only in
the strip, the margins and the 10 um channels. The route had not finished when
this record was written, so where they cluster was not mapped; the congestion map of
the global route and the route's violation report are the next things to
read. The route now stops at 40 iterations (``DETAILED_ROUTE_END_ITERATION``
in the array's configuration).

Not done
--------

- The array's final stage, GDS merge and whole sign-off run in both modes.
- An ECO stage for the remaining hold and setup misses on the routed array.
- Flat timing and flat skew by the project's scripts on the final netlists.
- The scan shift simulation on the array's final netlist (it passes on the
  tile's final netlist and fails on a broken chain; on the array's tree-stage
  netlist the tile chains pass and the top's outputs read X, as above).
- Power and IR drop of the shift workload at the array.
