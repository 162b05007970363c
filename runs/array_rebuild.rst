Array rebuild: slew limit, pins and hold cells, stopped at global route
=======================================================================

This rebuild of the array started from synthesis after three findings from
the first routed array (``array_final``, ``flat_timing``). It reached the
clock tree and was stopped in its first global route, which did not remove
its overflow. Nothing of it is routed, and the routed database of the first
build stays the one that the sign-off records describe.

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

Global route did not converge. The first global route (inside the trunk
retrim before the flow's own) ran 30 extra iterations and then dropped
non-default rules on clock nets and started again. A probe with three
extra iterations left 10,061 congested gcells, reported as horizontal
congestion and spread over the die. The densest 25 um bins lie over tiles,
where only the layers above the tiles' own are free: x 25 to 50, y 125 to
200 um (over ``u_tile_r1c0``) and x 225 to 275, y 25 to 100 um (over
``u_tile_r0c2``). The cause is not yet found. The 1,377 repair buffers of
the slew limit and the port repeaters are the changes that add wiring, and
the probe's report (per gcell, with the nets) is where to start.
