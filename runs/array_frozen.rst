Array in its frozen outline, on the mended strip RTL
====================================================

The strip's RTL changed after freeze for four faults that the testbench now
shows (stage valid past the stage count, a loop packet's first beat taking
effect early, a start swallowed by a discard, and output credit reserved
for exits that never write), so the array is laid out again. The same run
brings the flow changes that the last layout's ECO rounds had found:

- The strip is 23.76 um again, so the array's bounding box is the outline
  fixed at RTL freeze, 291.168 x 302.400 um (88,049 um2). The taller 28.08
  um strip had been taken for the router's leftover violations in the
  strip, which came from the top's long nets running round the tiles.
- M8 is in the flow's global route at no capacity
  (``ARRAY_GRT_SHELF_LAYER``), so that the router takes M7 as free over the
  tiles, and the flow's range M2 to M7 is set again before the detailed
  route, with a check that no guide lies above M7.
- Each M8 and M9 strap has its twin in the grid itself (flow/array/pdn.tcl),
  as the grid ECO had added on the routed layout.
- Placement density 0.70, above the strip's fill.

The tile was built again from RTL in its frozen outline first and signed
off with the same figures as before (``tile_signoff``).

Trial on the strip RTL before the credit change
-----------------------------------------------

A trial through global route (``build/array-trial``, 8 threads) on the RTL
with three of the four mends showed that the frozen outline takes the strip.
The global placer diverged at density 0.70 and went back to its snapshot at
overflow 0.20, as it had with this strip before; detailed placement moved
cells by 1.5 um on average and 48.9 um at most. The global route left no
overflow on any layer.

The layout
----------

``make array-synth array-floorplan array-place array-cts array-grt
array-route array-final ARRAY_CORES=12`` on the merged RTL. The top
synthesized to 22,323 cells (4,973 flip-flops), 4% more than before the
mends (21,450), from the held loop beat (84 flip-flops) and the output
unit's writer bits (84 flip-flops and a four-deep history).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Flat skew SS / FF (flow's estimate)
     - Wire length
     - Top's cell area
   * - Placement
     - +59.3 ps
     - -20.8 ps
     -
     -
     - 3,886 um2
   * - Clock tree
     - +14.0 ps
     - -47.2 ps (rst_n to u_reset/rst_strip)
     - 69.2 / 85.4 ps
     -
     - 4,270 um2
   * - Global route
     - -2.7 ps (rst_n to the output beat's clock gate)
     - +10.0 ps
     - 62.7 / 80.7 ps
     - 404,131 um
     - 4,325 um2

The global route's usage by layer, against the last layout's global route
(``array_signoff_channels``, 28.08 um strip, range ending at M7):

.. list-table::
   :header-rows: 1

   * - Layer
     - Last layout
     - This layout
   * - M3
     - 18.5%
     - 15.8%
   * - M5
     - 14.1%
     - 9.1%
   * - M7
     - 1.1%
     - 6.9%
   * - Overflow
     - 0
     - 0

The strip's rows were 62.5% full at global route (3,706 of 5,930 um2;
the path groups' report, flow/array/paths.tcl). The only setup miss at
global route is the reset pin's path into the output beat's clock gate,
which shares the input buffer and ``u_reset/hold3986``, the buffer that hold
repair put on the way to the reset pipeline's first flip-flop (-47.2 ps of
hold at the clock tree):

.. code-block:: text

                      500.0 1162.5 v input external delay
     1    0.9   11.9    3.0 1165.5 v rst_n (in)
     1    0.8    9.0   18.4 1183.9 v input415/Y (BUFx2_ASAP7_75t_SL)
     2    1.9   17.3   32.0 1215.9 v u_reset/hold3986/Y (BUFx2_ASAP7_75t_R)
     6   21.9   55.8   40.4 1256.3 v u_reset/_5_/Y (AND3x4_ASAP7_75t_SL)
     1    0.6   36.7   50.2 1306.5 ^ u_stream_output/_14425_/Y (NAND2x1_ASAP7_75t_SL)
                36.7    0.0 1306.6 ^ u_stream_output/u_beat_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
                              -2.7   slack (VIOLATED)

The floorplan check on the placed array (``make array-check-floorplan``):

.. code-block:: text

   check: channels 9.936 um between columns, 8.640 um between rows
   check: top chains from scan_in[32], lengths 995 995 995 994 994
   CHECK PASS floorplan of build/array/results/asap7/array/base/3_place.odb

The chain table for the test controller (``doc/scan_chains.rst``) was
written again from this placement's chain files (``make scan-table``).
