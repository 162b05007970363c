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
- The grid was to have the twin of each M8 and M9 strap that the grid ECO
  had added on the routed layout, from a second stripe set in
  flow/array/pdn.tcl. pdngen made no shape of it and printed nothing (the
  routed layout has 23 VSS stripes on M8 at 12.5 um, a single set), which
  the IR drop below shows. pdngen keeps only the first stripe set of a
  layer in a grid (a set with the twin offset alone, or placed first, came
  out instead of the other). After this layout, flow/array/pdn.tcl builds
  the twins as one set whose nets repeat (``-nets {VDD VDD VSS VSS}`` at a
  quarter pitch): on this layout's floorplan database it gave 94 M8 and 91
  M9 stripe shapes where the single set has 47 and 46, with the first
  straps where they were. No layout has been built with it yet.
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

Detailed route
--------------

The detailed route (12 threads, iterations 0 to 8) took 2 h 21 min and
left 44 violations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed
   * - 0
     - 24,211
     - 22 min
   * - 1
     - 6,581
     - 34 min
   * - 2
     - 5,718
     - 26 min
   * - 3
     - 786
     - 21 min
   * - 4
     - 202
     - 13 min
   * - 5
     - 99
     - 11 min
   * - 6
     - 58
     - 5 min
   * - 7
     - 44
     - 5 min
   * - 8
     - 44
     - 5 min

Against the last layout's route (``array_signoff_channels``: 2 h 29 min at
13 threads) the route is a little faster and its wire shorter, 353,434 um
with 51,520 um on M7. The 44 violations (21 metal spacing, 14 shorts, 6
end-of-line keep-outs, 2 cut spacing, 1 end-of-line spacing) all lie in the
strip at y = 11 to 18 um, and 35 of them in two clusters inside the input
stream's entry delay lines: at x = 129 to 134 um on nets of
``g_entry[9].u_line`` and the clock of ``g_entry[11]``, and at x = 88 to 93
um on ``g_entry[7]``. The entry lines are the strip's densest logic, and
the 23.76 um strip leaves them no slack; the ECO stage's reroute of the
leftover violations with their cells padded (flow/common/eco.tcl) is the
next step, with padding on the entry lines' cells at placement the fix to
justify if it does not clear them.

Whole sign-off run
------------------

``signoff run signoff/array.toml --record`` (11 cores, 20 minutes) on the
flow's final database, before any ECO:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 24 s
   FAIL  electrical   7 of 13 items passed, 78 s
           fail slew/func/SS: 15 pins over; worst wire1389/A 0.3659 ns (at most 0.32), u_stream_output/_09039_/A 0.3651 ns (at most 0.32)
   FAIL  slack        28 of 30 items passed, 80 s
           fail setup/func/SS: -0.032344 ns (at least 0), u_stream_input/write_slot[2]$_SDFFE_PP0P_/QN to u_stream_input/g_entry[5].u_line/entry[7]$_SDFF_PP0_/D; 9 of 12546 endpoints miss, by 0.159 ns in all
           fail hold/shift/FF: -0.003488 ns (at least 0), scan_in[15] to u_tile_r1c0/scan_in[3]; 2 of 12583 endpoints miss, by 0.006954 ns in all
   FAIL  clocks       8 of 10 items passed, 242 s
           fail slew/func/TT: 120.13 ps (at most 60), u_stream_input/g_entry[3].u_line/entry[15]$_SDFF_PP0_/CLK; 11 of 4973 pins over
   FAIL  routing      4 of 13 items passed, 294 s
   FAIL  ir           1 of 2 items passed, 298 s
           fail drop/VSS: 2.5041 % (at most 1.9), 17.5 mV at clkbuf_leaf_20_clk_rise (2.916, 12.96)
   FAIL  lvs          6 of 7 items passed, 418 s
           fail shorts: 8 shorts: VSS to u_stream_input/_0787_ to u_stream_input/g_entry[9].u_line/_186_ ...
   FAIL  drc          3 of 5 items passed, 1166 s
           fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (80.53, 18.07) in cgra_array, (80.53, 18.08) in cgra_array; stock blocks have none
           fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (132.90, 14.80) in cgra_array, (131.32, 13.64) in cgra_array; stock blocks have none
   FAIL  levels       0 of 1 items passed, 0 s
           fail cgra_tile: build/signoff/tile/report.json says PASS, but changed since: rtl/stream_output.sv, rtl/cgra_array.sv
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL array (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every function check (bench, coverage, mutants, gate simulation,
equivalence, RTL) passes, and so do the die-area goal (88,049.2 um2) and
the power (66.40 mW). The levels item failed because the tile's own run
was made before the strip's RTL changed; the tile's run was made again
after it (``tile_signoff``), and ``signoff run signoff/array.toml --only
levels`` then passed (1 of 1 items).

.. list-table::
   :header-rows: 1

   * - Figure
     - Last signed layout (``array_eco4``)
     - This layout, before any ECO
   * - Die
     - 291.168 x 306.720 um
     - 291.168 x 302.400 um
   * - Setup, ``func`` SS
     - +21.2 ps
     - -32.3 ps
   * - Hold, FF (worst mode)
     - +12.0 ps
     - -3.5 ps (``shift``; ``func`` +1.3 ps)
   * - Pins over the slew limit at SS
     - 0
     - 15
   * - Router violations (sign-off)
     - 0
     - 31
   * - VSS drop
     - 1.40% (twin straps)
     - 2.50% (single straps)
   * - Wire length
     - 364,935 um
     - 353,434 um
   * - Power
     - 66.12 mW
     - 66.40 mW

On the project's own checks, ``make scan-check-array`` passes (37 chains,
1,195 shift cycles) and ``make cell-mix-array`` passes (21.14% SLVT). The
floorplan check passes on the placed database; run on the final database
it printed the outline, channels and notch and then OpenROAD aborted
(``double free or corruption``), twice; ``make signoff`` runs it on the
placed database. Flat timing, shift power and the array's views were not
run on this layout. Flat skew (``make clock-skew``, 6 threads, with
sign-off's extraction) fails at every corner:

.. code-block:: text

   CLOCK SKEW FAIL: slow: skew 170.8 ps over 100 ps, from u_stream_input/g_entry[3].u_line/entry[8]$_SDFF_PP0_/CLK at 491.4 to u_tile_r0c1/g_pe[0].u_pe/u_context/g_word[2].opcode_q[2]$_DFF_P_/CLK at 662.2
   CLOCK SKEW FAIL: fast: skew 116.4 ps over 100 ps, from u_stream_input/g_entry[3].u_line/entry[8]$_SDFF_PP0_/CLK at 292.2 to u_tile_r1c0/g_pe[0].u_pe/u_context/g_word[3].opcode_q[0]$_DFF_P_/CLK at 408.6
   CLOCK SKEW FAIL: typical: skew 135.3 ps over 100 ps, from u_stream_input/g_entry[3].u_line/entry[8]$_SDFF_PP0_/CLK at 363.4 to u_tile_r1c0/g_pe[0].u_pe/u_context/g_word[2].opcode_q[2]$_DFF_P_/CLK at 498.7

The earliest register is in an entry delay line, the same registers whose
clock slew is over the limit at TT; the flow's own estimate at global
route was 62.7 ps at SS, so the entry lines' gated clock branches were
changed most by the routed wires. They need the ECO round's attention as
well.

What is left is the work that the last layout needed too: an ECO round
(slew, setup and hold repair, the entry lines' clock slew, the leftover
violations rerouted with their cells padded) and the twin straps, by the
grid ECO's script or by a grid that pdngen builds.

``runs/pictures/array_frozen.png`` is the final database as the flow's
picture step drew it. The vertical M7 wires over the tiles of the first two
rows are the top's nets that the shelf layer let cross them.
