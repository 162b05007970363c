Array with rows in the side margins
===================================

The last layout (``array_rate``) left the strip 75% full after the clock
tree and 77% after global route, the global placer never converged below a
density of 0.86, and the detailed route left 3,134 violations, most of them
over the output unit. This layout gives the top more rows inside the
frozen outline: the row pieces in the west and east margins beside the
tiles (x = 1.08 to 7.94 um and 283.23 to 290.09 um) are kept, where the
flow had dropped them with those of the vertical channels. That adds
2,893 um2 of rows (1,734 in the west margin, 1,159 in the east margin,
which ends below the notch) to the strip's 5,934. The RTL, the tile and
the outline are unchanged.

The clock's channel branches now group a side margin's registers by
30 um of height rather than with a channel's first 30 um, and order a
leaf's registers along their longer spread, so a leaf buffer never serves
registers spread up a margin. A trial variant writes its scan chain file
under its own name (``scan_chains_<variant>.txt``), so a trial no longer
overwrites the order that the checks read.

Placement
---------

Trials from the new floorplan, each ``make array-floorplan array-place``
with 3 threads (``FLOW_VARIANT`` ma to md). All four global placements
converged (overflow under 0.10 at iterations 371 to 401), where every
density below 0.86 had gone back to a snapshot at overflow 0.18 to 0.21
without the margin rows:

.. list-table::
   :header-rows: 1

   * - Trial
     - Strip rows used
     - Strip, fullest 24 um of its length
     - West margin
     - East margin
     - Setup WNS at SS
   * - 0.80 (ma)
     - 63.0%
     - 83%
     - 28.6%
     - 3.7%
     - +56.3 ps
   * - 0.70 (mb)
     - 61.1%
     - 72%
     - 30.9%
     - 12.1%
     - +75.9 ps
   * - 0.60 (mc)
     - 54.0%
     - 62%
     - 37.0%
     - 31.1%
     - +68.9 ps
   * - 0.80, 256 bins a side (md)
     - 63.4%
     - 82%
     - 27.8%
     - 3.7%
     - +83.2 ps

The last layout's placement filled its strip to 66.9% (85% in its fullest
24 um) and left the strip's east end, x = 264 to 288 um, 9% full. At 0.60
the output unit spreads over that end and up the east margin to about
y = 120 um, and the input stream's entry lines for the west column sit in
the west margin beside their entry pins and in the west end of the channel
between tile rows 0 and 1.

Clock tree and global route
---------------------------

The trials at 0.70 and 0.60 went on through the clock tree and global
route, 7 threads each, side by side:

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.70 (mb)
     - 0.60 (mc)
   * - Strip rows used after global route
     - 69.2%
     - 60.9%
   * - Fullest 24 um of the strip
     - 81%
     - 71%
   * - Extra iterations of the first global route
     - 6
     - 2
   * - Setup WNS at SS after global route (path groups)
     - +21.6 ps
     - +8.7 ps
   * - Hold WNS at FF after global route
     - +14.5 ps
     - +15.0 ps
   * - Flow's flat skew estimate at SS / FF
     - 101.0 / 73.7 ps
     - 126.8 / 76.4 ps

At 0.60 the strip has 871 clock pads (947 in the last layout), and the
channels' 63 clock gates drive 189 buffers. The setup repair at global
route moved cells by at most 6.4 um (94.2 um in the last layout). The flow
takes 0.60 for the strip's lower fill; the 0.60 trial's databases became
the base flow's, and the detailed route ran on them.

Detailed route and final stage
------------------------------

``make array-route array-final ARRAY_CORES=14`` on the 0.60 trial's global
route: iterations 0 to 8 took 30 min 40 s (32 min 26 s for the stage) and
left no violation, where the last layout's route left 3,134 after 1 h 58
min. Peak memory was 18.7 GB.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed
   * - 0
     - 21,977
     - 8 min 38 s
   * - 1
     - 5,757
     - 9 min 36 s
   * - 2
     - 4,481
     - 4 min 35 s
   * - 3
     - 509
     - 3 min 17 s
   * - 4
     - 42
     - 1 min 10 s
   * - 5
     - 24
     - 41 s
   * - 6
     - 18
     - 33 s
   * - 7
     - 18
     - 19 s
   * - 8
     - 0
     - 

Whole sign-off run of the flow's layout
---------------------------------------

``signoff run signoff/array.toml --record`` (``-j 10``, 25 minutes) on the
flow's final database, before any ECO:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 81 s
           fail slew/func/SS: 84 pins over; worst clkbuf_0_u_stream_output/g_row[4].g_lane[6].cell_clk/A 0.4971 ns (at most 0.32), u_stream_output/g_row[4].g_lane[6].u_gate/u_icg/GCLK 0.4861 ns (at most 0.32)
   OPEN  slack        23 of 30 items passed, 83 s
           fail setup/func/SS: -0.010137 ns (at least 0), u_stream_output/read_row[0]$_SDFFE_PN0P_/QN to u_stream_output/m_axis_tdata[15]$_SDFF_PN0_/D; 1 of 14741 endpoints miss
           fail hold/func/FF: -0.017959 ns (at least 0), u_stream_input/g_entry[6].u_line/g_slot[2].slot_q[10]$_DFF_P_/QN to u_stream_input/g_entry[2].u_line/g_slot[3].slot_q[2]$_DFF_P_/SI; 2 of 14741 endpoints miss
   OPEN  clocks       8 of 10 items passed, 227 s
           fail slew/func/TT: 124.73 ps (at most 60), u_stream_output/g_row[4].g_lane[5].cell_q[15]$_DFF_P_/CLK; 33 of 6039 pins over
   FAIL  routing      6 of 7 items passed, 282 s
           fail pending/*: nothing fails under the pending row array:routing: remove the row
   PASS  ir           2 of 2 items passed, 353 s
   FAIL  lvs          7 of 8 items passed, 399 s
           fail pending/*: nothing fails under the pending row array:lvs: remove the row
   OPEN  drc          3 of 4 items passed, 1272 s
           fail rule/V7.AUX.1: 7 of 'V7 must be inside M7 and M8' at (98.47, 292.15) in cgra_array, (98.55, 292.15) in cgra_array, (98.63, 292.15) in cgra_array and 4 more; stock blocks have none
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL array (not signed off): 23 passed; failed: routing, lvs; open: drc, slack, clocks, electrical

Routing and LVS now pass (the two FAILs are only the pending rows that
nothing fails under any more), and so do IR drop, power, the grid, the
die-area goals and every function check. What is left:

- Slew: the output FIFO's lanes 5 and 6 lie in the east margin, 76 to 96
  um above their clock gates in the strip, and each gate (an ICGx1) drives
  that wire to the first buffer of its tree, which the tree builder put at
  its registers. 32 gates and their first buffers make most of the 84
  pins; the rest are data pins of the output unit up to 360 ps.
- Clock slew at TT on 33 registers of those lanes (124.7 ps, limit 60 ps).
- Setup -10.1 ps on one endpoint and hold -18.0 ps at FF on two scan
  paths between entry lines.
- DRC: seven V7.AUX.1 markers at (98.5, 292.2) um. pdngen put a V7 array
  18 nm tall where a short M7 piece in the channel between tiles r2c0 and
  r2c1 ends 25 nm inside the twin M8 strap above it; the same array stands
  at (4.7, 292.1) um in a window that the deck did not run.

A first ECO on that layout
--------------------------

``make array-eco`` (10 threads) on the flow's final database with
sign-off's extraction, moving the first tree buffer of each clock gate
that lay over 60 um from it beside the gate, then slew, setup and hold
repair. It moved 32 buffers, added 73 cells and resized 4, and its timing
before the route read setup +12.5 ps and hold +10.1 ps. The incremental
route of the 215 changed nets (696 wires taken off with their neighbours')
ended with 2,648 violations (1,406 shorts), most of them at x = 180 to 290
um in the strip and up the east margin, and the timing on its extraction
read setup -76.4 ps at SS and hold -156.6 ps at FF. The ECO's global route
ran with neither the flow's layer adjustments nor its shelf layer (M8 at
no capacity, which lets the router cross the tiles on M7); both are now
the array's ECO defaults. The route's leaves of the moved buffers also
stayed as the tree builder had made them: the worst register clock pins of
the east margin's lanes sat on a leaf of 8 registers with 28.6 fF, from the
strip at y = 20 um up the margin to y = 73 um (128.8 ps of slew at SS).

The layout was therefore built again from the floorplan with two changes
in the flow instead:

- the clock tree's step after the builder (flow/array/clock.tcl) moves the
  first buffer of a clock gate that lies over 30 um from the gate beside
  it, and splits every leaf whose registers span over 40 um (half the
  perimeter of their box) into buffers of at most six registers each, in
  order along their longer spread, as it does for the channels' clock
  gates;
- the grid drops a V7 array thinner than 50 nm after pdngen
  (flow/array/post_pdn.tcl), which removed the two 18 nm arrays at
  (4.7, 292.1) and (98.4, 292.1) um.

The placement came out identical to the 0.60 trial's (same global placer
iterations at 3 threads). A first try of the leaf split passed over every
leaf that also drove one of the tree builder's dummy loads (an INVx1
``clkload`` cell), and split only 20 leaves with 40 buffers; its detailed
route was clean, but sign-off still read clock slew of 97.7 ps at TT on 53
registers and 18 data pins over the slew limit, and the balance had put a
BUFx4 pad before seven registers of such a leaf, one of them in the strip
at (242.5, 20.2) um and six up the east margin at y = 40 to 63 um. The
split now takes a leaf's registers whatever else it drives, and the layout
was built again from the clock tree (10 threads).

Second build
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Clock tree
     - 49 first buffers moved, 57 leaves split by 111 buffers, 801 clock
       pads in the strip; the flow's flat skew estimate 83.8 ps at SS and
       76.3 ps at FF; setup +20.5 ps at SS, hold +13.5 ps at FF
   * - Global route
     - no overflow after the extra iterations; flat skew estimate 70.5 ps
       at SS and 71.6 ps at FF; setup +22.4 ps at SS, hold +15.0 ps at FF
   * - Detailed route (10 threads, 38 min 43 s for the stage, beside an
       ECO trial for part of it)
     - 21,792, 5,939, 4,364, 392, 26, 17, 17, 6 and 0 violations after
       iterations 0 to 8
   * - Cell mix (``make cell-mix-array``)
     - 32,798 cells of the top's own, 5,144.2 um2; hold buffers 3.13% of
       the cell area (1,622); SLVT 19.39% of the cells; CELL MIX PASS

The flow's own path report on the final database reads hold -73.0 ps at FF
where sign-off's extraction reads -1.0 ps (and -69.6 against -18.0 ps on
the first build); sign-off's figures are the ones that count here.

An ECO trial on the first build with the new ECO defaults (shelf layer and
the flow's layer adjustments; 5 threads, variant ``eco_m2``) added 70 cells
(42 slew buffers, 28 hold buffers) and read setup +21.0 ps and hold +10.0
ps before its route; its detailed route's iteration 0 left 4,542
violations, and it was stopped there to give the second build's route the
cores. Whether the ECO's route converges with these settings was therefore
not seen.

Whole sign-off run of the second build
--------------------------------------

``signoff run signoff/array.toml --record`` (``-j 12``, 25 minutes; the
figures are in runs/signoff.csv) on the flow's final database, before any
ECO:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 97 s
           fail slew/func/SS: 26 pins over; worst u_stream_output/_14430_/B 0.3557 ns (at most 0.32), u_stream_output/_14429_/Y 0.3516 ns (at most 0.32)
           fail slew/func/TT: 3 pins over; worst wire1509/A 0.3364 ns (at most 0.32), u_stream_input/g_entry[10].u_line/wire959/A 0.3346 ns (at most 0.32)
   OPEN  slack        28 of 30 items passed, 100 s
           fail setup/func/SS: -0.015151 ns (at least 0), u_stream_output/read_row[0]$_SDFFE_PN0P_/QN to u_stream_output/m_axis_tdata[15]$_SDFF_PN0_/D; 1 of 14741 endpoints miss, by 0.01515 ns in all
           fail hold/shift/FF: -0.00099 ns (at least 0), scan_in[13] to u_tile_r1c0/scan_in[1]; 1 of 14779 endpoints miss, by 0.00099 ns in all
   OPEN  clocks       8 of 10 items passed, 265 s
           fail slew/func/TT: 83.333 ps (at most 60), u_stream_output/g_row[6].g_lane[5].cell_q[15]$_DFF_P_/CLK; 10 of 6039 pins over
   FAIL  routing      6 of 7 items passed, 307 s
           fail pending/*: nothing fails under the pending row array:routing: remove the row
   PASS  power        3 of 3 items passed, 317 s
   PASS  ir           2 of 2 items passed, 424 s
   FAIL  lvs          7 of 8 items passed, 480 s
           fail pending/*: nothing fails under the pending row array:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 1206 s
           fail pending/*: nothing fails under the pending row array:drc: remove the row
           note: the deck ran on 186 of the die's 930 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL array (not signed off): 23 passed; failed: routing, drc, lvs; open: slack, clocks, electrical

The routing, LVS and DRC rows of signoff/pending were removed, since
nothing fails under them. IR drop reads VDD 0.98% (6.85 mV at u_tile_r0c2)
and VSS 1.25% (8.75 mV at the strip's west end), power 66.6 mW. Against the
first build, the clock slew at TT fell from 124.7 ps on 33 pins to 83.3 ps
on 10, the slew over the limit at SS from 84 pins (worst 497.1 ps) to 26
(worst 355.7 ps), and the V7.AUX.1 markers are gone. The 10 clock pins left
are registers of the output FIFO's lanes 5 and 6 whose lane cell lies
partly in the strip and partly up the east margin: the leaf split orders a
leaf's registers along their longer spread, so the one in the strip still
shares a buffer with its neighbours in the margin.

Project checks on the second build:

- ``make scan-check-array``: SCAN SHIFT PASS, 38 chains, 1,207 shift
  cycles.
- ``make scan-table-check``: SCAN TABLE PASS, the chain table is current
  (the placement, and so the chains, equal the first build's).
- ``make cell-mix-array``: CELL MIX PASS (see above).
- ``make array-check-floorplan``: CHECK PASS on the placed database.
- ``make array-abstract``: VIEWS PASS, the LEF and the three Liberty views
  of ``cgra_array`` with all 18 ports (361 bits).
- ``signoff run signoff/array_shift.toml --only power,ir``: 65.7 mW, IR
  drop VDD 1.02%, VSS 1.13%, both pass.
- ``make clock-skew``: CLOCK SKEW FAIL at SS, 102.5 ps over the 100 ps
  limit, from u_stream_output/m_axis_tdata[98] (585.3 ps) to a register of
  u_tile_r1c0 (687.8 ps); 93.1 ps at FF and 95.0 ps at TT pass. The last
  layout read 111.4, 101.9 and 90.1 ps. The strip's registers now arrive
  at 585 to 658 ps at SS and the tiles' at 634 to 688 ps; sign-off's own
  clock_skew_ns is 73.0 ps.
- ``make flat-timing`` (both netlists, six sessions of about 4 minutes
  each at 6 threads): FLAT TIMING FAIL, setup -19.2 ps at SS on 4
  endpoints, the worst from m_axis_tready to u_stream_output/credits[5];
  hold in shift at FF -1.0 ps as in sign-off; 27 pins over the slew limit
  at SS and 3 at TT and FF, the same nets as sign-off's. Every other path
  group meets setup and hold at every corner.

What is left for an ECO round on this database (``make
array-base-parasitics array-eco``): the setup miss of 15 to 19 ps at the
output port's credit and read paths, the 1 ps hold miss on a scan input
into u_tile_r1c0, the 26 slew pins, and the 10 clock pins, for which the
ECO has no step; none was run in this session.
