Array, third build: strip rebalanced on the router's wires, detailed route and final stage
==========================================================================================

This run took ``cgra_array`` from global placement (which stitches the top's
scan chains, with the stitch fix for buffered tie cells) through the final
stage, on the tile views of the build recorded in ``array_route`` (the tile
was not rebuilt: its sources are unchanged and its whole sign-off run passes
on the same GDS). Commands: ``make array-place ARRAY_CORES=12``, ``make
array-cts ARRAY_CORES=12``, then ``make array-grt``, ``array-route`` and
``array-final`` with ``ARRAY_CORES=14``.

Clock tree
----------

The tree stage came out as in the earlier builds, with the flow's estimate
of wires:

.. code-block:: text

   clock: flat skew 84.9 ps at slow; strip registers 731.3 to 775.3 ps, tile registers 690.5 to 767.0 ps
   clock: flat skew 68.5 ps at fast; strip registers 358.7 to 410.8 ps, tile registers 357.3 to 425.8 ps

Global route: the strip balanced again on the router's wires
--------------------------------------------------------------

``array_clock_regrt`` (flow/array/clock.tcl, called from the array's
post-global-route hook) measures every strip leaf and every tile's clock
pin with the router's parasitics, pads the strip's tree from its root down
to the 95th percentile of the leaf means at SS, takes pads off late leaves,
pads or unpads each tile's trunk, and routes each round's edits
incrementally, so that the clock nets it measured keep their wires. From
the flow's global-route log:

.. code-block:: text

   clock: flat skew 102.8 ps at slow; strip registers 776.8 to 863.3 ps, tile registers 760.4 to 856.2 ps
   clock: flat skew 73.0 ps at fast; strip registers 388.4 to 461.5 ps, tile registers 397.2 to 453.7 ps
   clock: at global route, 569 leaves from 777.6 to 862.8 ps at slow; target 846.9 ps
   clock: round 0, 193 pads before 168 cells, 0 pads taken out, 7 tiles changed
   clock: round 1, 8 pads before 8 cells, 21 pads taken out, 1 tiles changed
   clock: round 2, 1 pads before 1 cells, 0 pads taken out, 2 tiles changed
   clock: flat skew 85.4 ps at slow; strip registers 800.9 to 886.4 ps, tile registers 801.5 to 872.0 ps
   clock: flat skew 73.6 ps at fast; strip registers 400.2 to 461.4 ps, tile registers 411.3 to 473.8 ps

The strip's earliest registers rose by 24 ps, but its latest also rose by
23 ps, so the strip still spans 85.5 ps at SS; the tiles now sit inside the
strip's span. The same procedure on the earlier build's database (a trial in
a separate work folder, on a fresh route of that database) took its skew from
134.1 to 84.6 ps at SS and from 87.8 to 77.9 ps at FF in 298 s.

Two other changes were tried and not kept:

- Timing repair after the clock edits, inside the hook, with an incremental
  route after it: in two runs that route had not ended after 25 minutes (a
  stack sample showed it in the maze router), and the hold repair reported
  no inserted buffers. The hook now ends after the clock edits, and the hold
  misses that they make are left to the ECO stage.
- Global-route layer adjustments of 0.5 on M2 and 0.4 on M3 (against the
  platform's 0.25), meant to take load off the layers where the detailed
  router's violations lie: global route still had overflow after 30 extra
  iterations and dropped clock non-default rules, so the run was stopped.

Figures at global route (flow's figures, router's parasitics), against the
second build in ``array_route``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second build
     - This build
   * - Flat skew at global route, SS and FF
     - 160.5 ps, 112.8 ps
     - 85.4 ps, 73.6 ps
   * - SS setup WNS
     - -21.1 ps
     - -0.6 ps
   * - FF hold WNS and TNS
     - -32.6 ps, -233.1 ps
     - -21.9 ps, -177.5 ps
   * - Overflow, wire length
     - 0, 418,313 um
     - 0, 419,259 um
   * - Clock buffers and pads, hold buffers
     -
     - 1,793 and 561

Detailed route
--------------

Detailed route started at once on this database with 14 threads. Its
violation counts and elapsed times per iteration, from the router's log:

.. code-block:: text

   iteration  violations  elapsed
   0          23,072      22 min 47 s   (after pin access and track assignment)
   1           6,884      39 min 29 s
   2           5,654      35 min 59 s
   3           1,272      23 min 30 s
   4             567      14 min 18 s
   5             413       8 min 48 s
   6             366       8 min 37 s
   7             248       7 min 31 s
   8             207       8 min 19 s
   9             196       7 min 33 s
  10             140       7 min 50 s

The violations after iteration 10, by kind and layer:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     M5     M6
   CutSpcTbl            0      0      0      8      0      0      0
   EOL                  4      0      6      0      2      0      0
   Metal Spacing        5      0     11      0      0      0      0
   Short               11      1     13      0     12      1      0
   eolKeepOut          15      0     21      0     27      0      3

The route was stopped in its twelfth iteration (3 h 13 min after it
started), when the session had to close, so this build too has no final database, GDS or sign-off run. The
first five iterations took 2 h 16 min at 14 threads, against 2 h 24 min at
12 threads for the second build; from iteration 5 on the router used 1.4 to 4.3
of its 14 threads. At about 8 minutes an iteration and 5 to 30% fewer
violations each time, the route needs more than another hour.

Picture
-------

``runs/pictures/array_grt.png`` is the cells of this build's global-route
database without the grid, drawn by ``flow/array/picture.tcl`` (``make
array-grt``). The strip along the south edge holds the top's logic at 60.8%
of its rows' area (``array_paths_5_1_grt.txt``), and the channel between the
first and second tile rows holds a band of the top's cells over its west
half.
