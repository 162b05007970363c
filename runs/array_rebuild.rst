Array rebuild: slew limit, pins, hold cells and router capacity
==============================================================

This rebuild of the array started from synthesis after three findings from
the first routed array (``array_final``, ``flat_timing``). Its first global
route, with the platform's layer adjustment of 0.25, did not remove its
overflow and was stopped. With an adjustment of 0.10 on M2 to M6 it
converged, and the rebuild went on to detailed routing from that global
route.

Cause
-----

Flat timing read func setup at SS as -287.1 ps where sign-off with the
tile's views read -96.2 ps. On the same path (the configuration decoder into
``u_tile_r2c1/cfg_data_q``) sign-off reads -24.0 ps. The net of
``cfg_data[42]`` runs from one BUFx24 to five tiles over about 610 um and
reaches ``u_tile_r2c1/cfg_data[42]`` with a 1.71 ns slew, in both tools:

.. code-block:: text

   flat:      1710.1  569.4 1529.8 v u_tile_r2c1/hold4443/A (BUFx2_ASAP7_75t_R)
   sign-off:  1.7092  0.5691  1.5295 v u_tile_r2c1/cfg_data[42] (cgra_tile)
   view:      setup_rising fall_constraint(scalar) values("-62.51574")

The view's setup value is a scalar measured with an ideal input edge and
without the 5% derates, and its input pins carry no max_transition, so
neither the flow's repair nor sign-off saw the slew. Timed alone with a
1,709 ps edge, the tile's setup value on that pin is +177.4 ps. The flat run
with a 320 ps limit on every pin lists 785 pins over it (764 of them behind
tile input ports, on ``cfg_data``, ``ctrl_in``, ``cfg_addr``, ``mesh_*_in``,
``rst_n`` and ``cfg_valid``).

Changes
-------

- Both array SDCs set ``set_max_transition 320`` on the design, and flat
  timing reports max slew and fails on any pin over it (it fails on the first
  build with 785 pins and passes on the tile alone, func at SS).
- The flow repairs slew with a 20% margin and setup with 20 ps. Repair at
  placement then found 469 slew violations and buffered 449 nets (369 and
  353 before). At placement, with the flow's estimate, no tile input pin is
  over 320 ps; 102 were without the limit (clock pins, still ideal, aside).
- Output ports more than 60 um from their drivers get repeaters before
  global route (41). The tiles' scan outputs had read up to 466 ps at their
  pins on the south edge.
- The ``s_axis_`` pins run up the west edge at 0.48 um pitch from y = 3 um.
- A BUFx16f sits behind the ``clk`` port.
- The kit's HB delay cells may repair hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - After the tree (flow estimate)
     - First build
     - Rebuild
   * - Setup WNS at SS
     - 
     - +20.0 ps
   * - Hold WNS at FF
     - 
     - +2.2 ps
   * - Flat core-clock skew, SS / FF
     - 
     - 89.4 / 68.5 ps
   * - Cell area (top's own cells)
     - 
     - 4,182 um2, 69.9% utilization

The first build's figures at this stage were not kept (its stage figures
were written over by the rebuild). The tree's hold repair reported 21 hold
buffers inserted (RSZ-0032; the first build reported 1,435), while its own
iteration table counted over 1,000 insertions across its passes, and the
stage figures count 139 hold cells. Which of these is the count is not
settled.

Global route
------------

With the platform's adjustment of 0.25 on every layer, global route did
not converge. The first global route (inside the trunk retrim before the
flow's own) ran 30 extra iterations, then dropped non-default rules on
clock nets one at a time and started again; it was stopped after 2 h 44 min.

Probes on the clock-tree database (pin access, the port repeaters, then
global route with 30 extra iterations and a congestion report):

.. list-table::
   :header-rows: 1

   * - Probe
     - Overflow left
     - Where
   * - 0.25, 3 extra iterations
     - 75,432 (M3 50,905, M5 23,532)
     - spread over the die; the report lists 61 gcells as horizontal and
       stops at 10,000 vertical ones
   * - 0.25, 30 extra iterations, clock NDRs cleared
     - 837 (801 in the report's gcells)
     - the channel between tile rows 0 and 1 (y 100 to 125 um), at x 10 to
       20 um and x 70 to 95 um
   * - same, without the port repeaters
     - 602
     - the same two spots
   * - 0.15 on M2 to M6, 30 extra iterations
     - not converged (went on to drop NDRs)
     -
   * - 0.10 on M2 to M6, 30 extra iterations
     - 0 after 10 iterations, 1 min 47 s
     -

The tiles' abstract blocks M1 to M6, so every horizontal wire of the top
runs in the strip or in the 9 um channels between tile rows, and the
stream input's entry lines are placed along the channel between rows 0 and
1 (about 352 um2 of cells in x 0 to 100 um, y 105 to 120 um, against 331
um2 in the first build, with 124 BUFx16f against 30 there from the slew
repair). The first build's global route had converged after 7 extra
iterations with 0.25. The port repeaters are not the cause: without them
the overflow is smaller but stays in the same spots.

The array flow now sets 0.10 on M2 to M6 (M7 keeps 0.25). The detailed
router gets less reserve in those channels; its leftover violations are in
the detailed-route record below.

At the end of the global-route stage (flow estimate, the router's
parasitics, flow SDC):

.. code-block:: text

   overflow: 0 (both global routes of the stage)
   setup slow: wns 3.0 ps tns 0.0 ps
   hold fast: wns -18.3 ps tns -74.4 ps   (u_stream_output stage5_results SI pins)
   hold slow: wns -15.0 ps tns -21.6 ps
   clock: flat skew 94.0 ps at slow, 83.5 ps at fast
   top_cells 27415, top_area_um2 4317.7, strip_utilization_pct 61.3

Hold is left as it stands after the clock's last balancing on the
router's wires; the flow does not repair it again there (see the array
flow's post-global-route hook).

.. figure:: pictures/array_rebuild_grt.png

   The rebuild's cells at global route (picture from flow/array/picture.tcl).

Detailed route
--------------

``make array-route ARRAY_CORES=14`` from the global-route database above,
with the flow's DETAILED_ROUTE_END_ITERATION of 8, which runs iterations 0
to 8. From the router's log
(elapsed time of each iteration at 14 threads):

.. code-block:: text

   iteration  violations  elapsed
   0          30,314      31 min 27 s
   1          10,728      42 min 22 s
   2           8,770      42 min 00 s
   3           1,988      41 min 38 s
   4             984      32 min 23 s
   5             655      24 min 22 s
   6             477      25 min 20 s
   7             313      18 min 30 s
   8             131      about 16 min

The first routed build had 23,072, 6,884, 5,654, 1,272, 567 and 413 after
iterations 0 to 5 with the platform's 0.25: the lower layer adjustment
gives the detailed router more to mend, and each iteration took longer.

The router's report after iteration 5 (655 violations) places them in the
strip at y 10 to 20 um: 266 at x 120 to 140 um, 176 at x 60 to 80 um and
most of the rest between them, with 46 in the channel between tile rows 0
and 1 at x 20 to 60 um, y 110 to 120 um. None are left in the strip's
southwest corner beside the ``s_axis_`` pins, where the first build's 187
of 195 lay. By type: 257 end-of-line keep-out, 141 shorts, 100 metal
spacing, 66 end-of-line spacing, 52 cut spacing.

The route stage ended with 131 violations in the router's count (the
first build: 207) and wrote 5_route.odb. The final stage, the project's
checks and a whole sign-off run of the rebuild have not been run. Until
they are, the sign-off records (``array_final``, ``flat_timing``) and
signoff/pending describe the first routed build.
