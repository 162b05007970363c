Array with the 128-result output FIFO
=====================================

The output unit's FIFO grew from 64 to 128 results (sixteen beats), so that
one iteration per II holds when exits write several times per iteration, and
a row's kind is now cleared when the row is next written, which keeps
``m_axis_tready`` off sixteen row flags. The array is laid out again on this
RTL in the frozen outline, with the changes that the last layout
(``array_frozen``) asked for: twin M8 and M9 straps from the flow's grid, a
site of padding on the entry lines' logic for detailed placement, and one
clock buffer per six registers behind a clock gate in the channels. The tile
is unchanged.

Synthesis
---------

The top synthesized to 26,284 cells of its own (22,323 before) and 6,039
flip-flops (4,973). The output unit grew from 1,152 to
1,706 um2. Five scan chains would have been 1,208 long against the tiles'
952 and 953, 26.9% apart where the limit is 10% (``make scan-table``
failed), so the top has six chains and the array 38; they are 1,006 or
1,007 long, 5.8% apart.

Placement
---------

At the old target density of 0.70 the global placer diverged with no
snapshot to return to:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Trials from the same floorplan, each through detailed placement
(``FLOW_VARIANT`` d75, d80, g1 to g4, 3 to 6 threads):

.. list-table::
   :header-rows: 1

   * - Trial
     - Global placement
     - Setup WNS at SS after placement
   * - 0.75
     - back to its snapshot at overflow 0.203
     - +9.7 ps
   * - 0.80
     - back to its snapshot at overflow 0.188
     - +85.1 ps
   * - 0.80, steps 0.98 to 1.02
     - back to its snapshot at overflow 0.186
     - not run on
   * - 0.80, initial density penalty 3e-4
     - back to its snapshot at overflow 0.179
     - not run on
   * - 0.80, 256 bins a side
     - converged (overflow 0.099)
     - -73.0 ps
   * - 0.86
     - converged (overflow 0.100)
     - +84.2 ps

The strip's cell density by 12 x 6 um bins came out alike in all of them,
about 75 to 90% in its middle rows. The flow takes 0.80 for its setup
slack against 0.75; 0.86, which converged with a like density map and
setup, came after the clock tree had been built on 0.80 and was not taken
up. The strip's rows are 66.6% full after placement and 75.1%
after the clock tree, whose balancing put 947 pads in the strip (801 in
the last layout).

Clock tree
----------

The channels' 36 clock gates now drive 108 buffers. The flow's own
estimate of flat skew after the tree was 82.3 ps at SS and 97.5 ps at FF;
setup +21.3 ps at SS and hold +3.5 ps at FF after the tree's repair.

Global route
------------

The first global route on this tree kept overflow through 30 extra
iterations and then began to drop the tree builder's wide-spacing rule
from the root nets of the gated clocks, one net per round of 30 iterations
(about five minutes each):

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_stream_output\/g_row\[12\].g_lane\[2\].cell_clk

A route of the clock tree's database alone with three extra iterations left
42 overflowed gcells, most of them over the output FIFO at x = 212 to 216
um in the strip, where 128 gated clock roots carry the rule. With the rule
taken off all 628 nets the same route had no overflow after 15 extra
iterations (118 s). flow/array/pre_grt.tcl now takes the rules off before
the flow's route, which then left no overflow (M4 24.1%, M7 3.8%, wire
501,858 um).

The clock's balancing on the router's wires then stopped the run in its
third round, which only took three pads out and changed four tiles'
trunks:

.. code-block:: text

   clock: round 2, 0 pads before 0 cells, 3 pads taken out, 4 tiles changed
   [ERROR EST-0104] inconsistent parasitics state

The balancing now leaves out a round that adds no pad.

After the clock's balancing and hold repair, the flow's path groups at
global route read setup -700.0 ps at SS (TNS -11.6 ns), with hold +10.1 ps
at FF. The flow's own setup repair had ended at +21.1 ps, and the
legalization after it moved cells by 9,304 um in all and up to 94.2 um:

.. code-block:: text

   Placement Analysis
   total displacement       9304.5 u
   max displacement           94.2 u
   delta HPWL                    4 %

The worst paths run inside the entry line ``g_entry[3]``, whose 589 cells
lie in three places, 20 in the strip (y = 18 to 21 um), 547 in the channel
between tile rows 0 and 1 (y = 110 to 114 um, x = 2.6 to 51.1 um) and 22 in
the channel between rows 1 and 2 (y = 203 um). Its read-slot decode nets
run from one to the others along the west margin, up to 190 um, with 29 to
51 fF and slews of 180 to 340 ps:

.. code-block:: text

     4   47.8  272.7   94.1 1050.1 ^ u_stream_input/g_entry[3].u_line/_575_/Y (AO21x2_ASAP7_75t_SL)
     1   29.4  181.5  171.2 1221.2 ^ u_stream_input/g_entry[3].u_line/rebuffer5177/Y (BUFx2_ASAP7_75t_L)
    10   50.6  194.2  163.0 1384.2 ^ u_stream_input/g_entry[3].u_line/_579_/Y (BUFx3_ASAP7_75t_SL)
     1   20.9  342.2  313.4 1697.6 ^ u_stream_input/g_entry[3].u_line/_650_/Y (AND3x1_ASAP7_75t_R)
                              -700.0   slack (VIOLATED)

The last layout split the entry lines in the same way (14 of ``g_entry[3]``'s
cells in the upper channel) and read -2.7 ps here. A session on the saved
global-route database showed the mechanism: routed again with the flow's
settings it read -697.1 ps (36 paths); setup repair on the router's wires
brought it to -145.4 ps, and the legalization after it moved cells of
``g_entry[2]`` and ``g_entry[3]`` by up to 94 um, after which it read
-565.4 ps. The channel's 4 um of rows hold nearly all of these two lines,
so a resized or added cell there has no room near its nets. That this
layout's site of padding on the lines' logic filled the channel is the
likely cause, since the last layout's strip was 61.8% full after its clock
tree where this one's is 75.1%. A trial with the padding kept to the
strip's cells (variant ``np``, 2 threads) moved cells by up to 92.6 um in
the same legalization, so the padding is not the cause; the full rows are.
Two more placement trials with 256 bins a side at densities 0.70 and 0.60
went back to their snapshots at overflow 0.21 and 0.20, as 0.75 and 0.80
had.

The detailed route was started on this database all the same (14
threads), so that the layout's route, grid and clock could be judged in
this session.

Detailed route
--------------

``make array-route array-final ARRAY_CORES=14``: iterations 0 to 8 took
1 h 58 min and left 3,134 violations, where the last layout's route left 44:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed
   * - 0
     - 53,351
     - 16 min
   * - 1
     - 23,834
     - 16 min
   * - 2
     - 20,568
     - 12 min
   * - 3
     - 9,380
     - 17 min
   * - 4
     - 6,529
     - 13 min
   * - 5
     - 5,207
     - 11 min
   * - 6
     - 4,446
     - 10 min
   * - 7
     - 3,892
     - 10 min
   * - 8
     - 3,134
     - 

Of the 3,134 (1,331 end-of-line keep-outs, 813 shorts, 305 end-of-line
spacing, 293 metal spacing, 229 cut spacing, 134 rechecks, 28 cut shorts,
one corner spacing), 3,038 lie in the strip and 96 in the channel between
tile rows 0 and 1. In the strip, 2,351 lie at x = 200 to 250 um, over the
output unit (its cells' centre is at x = 194.6 um), and 375 at x = 25 to
50 um, over the input stream. The strip east of x = 264 um holds almost no
cells (under 15% of its rows in 12 x 6 um bins at every placement tried),
although it lies beside the output unit.

Whole sign-off run
------------------

``signoff run signoff/array.toml --record`` (10 cores, 26 minutes) on the
flow's final database, before any ECO:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 45 s
   OPEN  electrical   1 of 13 items passed, 184 s
           fail slew/func/SS: 532 pins over; worst u_stream_input/g_entry[2].u_line/_880_/B 0.9259 ns (at most 0.32)
   OPEN  slack        27 of 30 items passed, 186 s
           fail setup/func/SS: -0.86189 ns (at least 0), u_stream_input/write_slot[1]$_SDFFE_PP0P_/QN to u_stream_input/g_entry[3].u_line/entry[11]$_SDFF_PP0_/D; 51 of 14741 endpoints miss, by 15.91 ns in all
   OPEN  routing      4 of 34 items passed, 486 s
   OPEN  clocks       8 of 10 items passed, 502 s
           fail slew/func/TT: 195.98 ps (at most 60), u_stream_input/g_entry[4].u_line/entry[2]$_SDFF_PP0_/CLK; 21 of 6039 pins over
   FAIL  ir           2 of 3 items passed, 508 s
           fail pending/*: nothing fails under the pending row array:ir: remove the row
   OPEN  lvs          6 of 7 items passed, 579 s
           fail shorts: 224 shorts: VDD to VSS to clknet_0_u_stream_output/g_row[11].g_lane[2].cell_clk ...
   OPEN  drc          3 of 14 items passed, 1568 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail cgra_tile: build/signoff/tile/report.json says PASS, but changed since: rtl/cgra_pkg.sv, rtl/stream_output.sv
   SIGNOFF FAIL array (not signed off): 21 passed; failed: ir, levels; open: routing, drc, lvs, slack, clocks, electrical

What changed against the last layout's run (``array_frozen``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Last layout
     - This layout
   * - Setup at SS
     - -32.3 ps, 9 endpoints
     - -861.9 ps, 51 endpoints
   * - Hold, both modes
     - -3.5 ps at FF in shift
     - met (+5.2 ps)
   * - Pins over the slew limit at SS
     - 15
     - 532
   * - Clock slew at TT
     - 120.1 ps, 11 pins
     - 196.0 ps, 21 pins
   * - IR drop
     - VSS 2.50%
     - VDD 1.18%, VSS 1.79% (limit 1.9%)
   * - Route violations (router)
     - 44
     - 3,134
   * - LVS shorts
     - 8
     - 224
   * - DRC markers in the windows run
     - 4
     - 313 in 11 rules
   * - Power (workload)
     - 66.40 mW
     - 68.33 mW

The twin M8 and M9 straps did what the grid ECO had done on the last signed
layout: the IR item passes, and its pending row is removed. Seven
V7.AUX.1 markers at (98.5, 292.2) um lie in the grid near the north edge
and were not looked into. The other DRC markers lie over the output unit
(x = 213 to 240 um). ``levels`` fails because the tile's record predates
the package change (six top chains), which the tile shares. The tile's
whole run on this RTL then gave ``SIGNOFF PASS tile: 28 passed`` with its
record equal, and ``signoff run signoff/array.toml --only levels`` passes
on it.

The chain file that the scan checks read (``build/array/scan_chains.txt``)
is written by every placement in the build folder, whatever its flow
variant, so the placement trials had written over this layout's. It was
traced again from this layout's placed database, and ``make
scan-table-check`` found the table written from the original file equal to
it.

Shift power and IR of this layout (``signoff run signoff/array_shift.toml
--only power,ir``): 65.97 mW, and a drop of 1.00% on VDD and 1.15% on VSS,
within the shift-mode limit of 2.4%.

The project's own checks on this layout: scan shift through all 38 chains
passes (``make scan-check-array``, 1,207 shift cycles), and so does the
cell mix (19.61% SLVT; hold buffers 3.40% of the top's cell area). Flat
skew (``make clock-skew``) fails at SS and FF:

.. code-block:: text

   | slow | 36527 | 587.8 | u_tile_r2c1/g_pe[1].u_pe/forward[14]$_SDFF_PP0_/CLK | 699.1 | u_stream_output/g_row[12].g_lane[5].cell_q[15]$_DFF_P_/CLK | 111.4 | 115.6 | 0 |
   | fast | 36527 | 330.3 | u_stream_input/g_entry[5].u_line/entry[1]$_SDFF_PP0_/CLK | 432.2 | u_tile_r2c0/g_pe[0].u_pe/u_context/g_word[3].opcode_q[0]$_DFF_P_/CLK | 101.9 | 108.8 | 0 |
   | typical | 36527 | 432.8 | u_stream_input/g_entry[5].u_line/entry[1]$_SDFF_PP0_/CLK | 522.9 | u_tile_r2c0/g_pe[0].u_pe/u_context/g_word[2].opcode_q[2]$_DFF_P_/CLK | 90.1 | 97.0 | 0 |

It was 170.8 ps at SS on the last layout. Not run on this layout: flat
timing and the array's views (``make flat-timing``, ``make
array-abstract``).

Next
----

The strip is too full for the 128-result FIFO as placed: 75% of its rows
after the clock tree, with the output unit's cells in one cluster at x =
190 to 250 um and the strip east of 264 um nearly empty. The global placer
diverges at every density tried below 0.86 and keeps a snapshot at overflow
0.2, so the output unit is not spread. Ways to try, at placement and global
route before any detailed route: padding on the output unit's cells in
global placement, or a placement region that takes the east end of the
strip; fewer clock pads in the strip (947, about 250 um2); and entry lines
kept out of the channels, whose 4 um of rows leave no room for repair.
