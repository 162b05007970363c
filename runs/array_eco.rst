Array ECO stage on the routed layout: strip clock pad, slew, setup and hold repair, route leftovers
===================================================================================================

This run took the final database of ``array_signoff_channels`` (flow
variant ``base``) through the ECO stage (``make array-eco``,
flow/common/eco.tcl) into the flow variant ``eco``, then through the final
stage, a whole ``signoff run`` and the project's checks. Placement, clock
tree and routing are those of ``array_signoff_channels`` except where the
ECO changed them. The RTL and the tile's views are unchanged.

Flat timing of the base layout
------------------------------

``make flat-timing FLAT_THREADS=8`` on the base layout, started at the
beginning of this run (it reads that layout's sign-off report), equalled
sign-off on every path that stays in the strip:

.. code-block:: text

   mode   corner   setup WNS  TNS     failing  hold WNS  slew over 320 ps
   func   slow     -23.5      -71.0   5        +20.7     79 pins
   func   fast     +194.8     0       0        +4.1      24
   func   typical  +125.7     0       0        +13.8     29
   shift  slow     +1537.0    0       0        +20.7     79
   shift  fast     +1862.9    0       0        +2.3      24
   shift  typical  +1736.5    0       0        +13.8     29

On the paths from the strip into the tiles it read less than sign-off with
the tile's views: the worst setup from the strip into a tile is +32.2 ps at
SS flat (u_config_decoder/cfg_data[46] to u_tile_r2c1's cfg_data_q[46])
against +110.1 ps in sign-off (to the pin of u_tile_r2c1). That margin
bounded the clock change below. The worst hold from a tile into the strip
is +46.8 ps at FF flat (+28.9 ps in sign-off). Flat timing also lists pins
inside a tile among the slew misses (u_tile_r1c2/hold4529/A, 370.7 ps at
SS): the hold buffers at the tile's inputs, driven by the top's long wires.

What the ECO changes, and why
-----------------------------

- **Strip clock.** Flat skew was 118.8 ps at SS (limit 100 ps), from the
  strip's earliest register (525.6 ps) to a tile's latest (644.4 ps). The
  strip's whole tree was delayed by one more pad of the trunk's cell
  (BUFx12) in its chain of pads at the root, before strip_clock_pad3/A. In
  the ECO's session with sign-off's SPEF this moved the strip's 4,781
  registers by +22.8 ps at the latest arrival (mean 615.2 to 638.0 ps, the
  slow corner) and +12.2 ps at the earliest (mean 307.5 to 319.7 ps, the
  fast corner), with the tiles' clock pins unchanged. Expected flat skew:
  about 96 ps at SS, 82 ps at FF, 84 ps at TT. A first attempt with two
  pads (+46.0 / +24.6 ps, measured in its session) was stopped in its
  detailed route: it would have taken the flat setup slack from the strip
  into the tiles (+32.2 ps at SS) to about -14 ps. The port budgets count
  from a strip register at the mean arrival, so they move with the strip,
  and the scan input's hold into u_tile_r0c1 (-0.5 ps at FF in shift)
  gains the pad's delay.
- **Slew.** ``repair_design`` with a 10% margin on sign-off's extraction:
  152 violations, 40 buffers inserted in 151 nets, 9 cells resized.
- **Setup and hold.** ``repair_timing`` (setup margin 0, hold margin 5 ps,
  no buffer removal, no gate cloning): the last setup endpoint by two Vt
  swaps, one hold buffer.
- **Route leftovers.** The nets of the 14 violations that the base route
  left (10 nets) lost their wires, and the 171 cells within 1 um of them got
  one site of padding on each side and were placed again, so the router
  meets those three spots with room.

The ECO's session, with sign-off's SS and FF extraction and the flow's SDC
(scan enable free), before routing:

.. code-block:: text

   step            slow setup WNS  fast hold WNS (ps)
   before          -23.5           -8.7
   clock pad       -23.5           +3.5
   repair_design   -13.7           +3.5
   repair_timing   +8.5            +6.9

The clock change, the repairs and the padded cells changed 453 nets; with
every signal net on the cells that they touch (the router needs their pins'
access points), 3,595 nets lost their wires. The incremental global route
rerouted them, and the detailed route started from the remaining wires:
nets that kept theirs are not ripped up in its first passes.

Incremental route
-----------------

Detailed route in the ECO's session at 13 threads (the flow's
DETAILED_ROUTE_END_ITERATION of 8): 2 h 15 min in all. The first
iteration still visits the whole die (33 min, as long as a full route's
first iteration) and the rerouted nets in the crowded strip met many
conflicts at first:

.. code-block:: text

   iteration  violations  elapsed
   0          14,221      34 min
   1           2,893      39 min
   2           2,497      28 min
   3             113      22 min
   4              24       7 min
   5               7       2 min
   6, 7            2       1 min each
   8               1       2 min

The one left is an M2 spacing between the net exits[15] and the
obstruction of u_tile_r0c0 at (9.930, 36.765) um; the three spots of the
base route are clean. The session's own extraction after the route read
setup -84.2 ps at SS (+8.5 ps before routing, on sign-off's extraction of
the base layout) and hold +6.6 ps at FF. The final stage and GDS
(``do-finish do-gds`` of the variant) followed: 26,681 cells, 4,199.9 um2
(26,639 and 4,196.5 um2 before). ``runs/pictures/array_eco.png`` is the
final database as the flow's picture script draws it.

Whole sign-off run
------------------

``signoff run signoff/array.toml --out build/signoff/array -j 8 --record``
(signoff 1.6d, variant ``eco``), beside the checks below, and a
timing-only run (``--only parasitics,corners,slack,clocks,electrical``) for
flat timing's comparison. The whole run took 65 minutes (drc 3,882 s, beside
the other runs) and ended SIGNOFF FAIL with 24 checks passed: lvs failed
only on its stale pending row, and routing, ir, slack and electrical are
open. drc passed: no marker in the 186 of the die's 930 windows that the
deck ran on. Power with the workload 66.28 mW (66.26 before). The run
rewrote the array's rows of ``runs/signoff.csv``. Open items:

.. code-block:: text

   routing     1 violation: M2 spacing, exits[15] to u_tile_r0c0 (14 before,
               5 of them shorts)
   lvs         clean; failed only on its stale pending row (4 shorts before),
               which is removed
   slack       setup func SS -84.2 ps (3 of 12,161 endpoints, 221.5 ps in
               all), u_reset/rst_strip to u_stream_input/g_entry[5].u_line
               entry[14]; every hold item passes, in both modes at SS, TT and
               FF (hold -0.5 ps at FF in shift before)
   electrical  slew over 320 ps on 52 pins at SS, 39 at TT, 32 at FF, the same
               in shift (79, 29, 24 before); worst 890.5 ps on one net of
               u_stream_input/g_entry[3].u_line (419.0 ps before)
   ir          VSS 2.40% (16.8 mV) at the strip's west end (2.41% before)

The setup miss is the ECO's own: its slew repair put a BUFx2
(u_stream_input/g_entry[5].u_line/wire4255) on the reset fan-out's branch
to entry line 5, whose routed net came out at 37.7 fF, so the buffer's
output slews 254 ps and the wire adds 92 ps. The worst slew is a net
rerouted at the spot in entry line 3 where the ECO padded cells. Both were
placed on estimated wires and only extraction after the route shows them;
a second round, timed on this layout's own extraction, is the next step.

Second round, stopped
---------------------

A second round (``make array-eco ECO_VARIANT=eco2 ECO_SOURCE_VARIANT=eco
ECO_CLOCK_PADS=0``, ECO_SPEF_DIR the timing-only run's extraction of this
layout, ECO_DRC_REPORT this route's report) was started beside the sign-off
run at 8 threads. On this layout's own extraction its repair read setup
-84.1 ps at SS after slew repair and +2.6 ps after timing repair, with 12
cells added and 7 resized; 44 nets changed and 838 lost their wires. Its
detailed route was 70% through the first iteration (3,497 violations)
after about 50 minutes and was stopped so that the work could land; it
left no database, and none of its figures is a result.

Project checks
--------------

On the ECO layout's final netlist and database:

.. code-block:: text

   make clock-skew       CLOCK SKEW PASS: 87.1 ps at SS (549.4 ps at
                         u_config_decoder/cfg_valid[6] to 636.5 ps in
                         u_tile_r1c0), 71.7 ps at FF, 74.8 ps at TT; 35,269
                         registers (118.8 / 94.7 / 101.5 ps before)
   make cell-mix-array   CELL MIX PASS: 26,681 cells, 4,199.9 um2; hold buffers
                         882, 2.06% of cell area (limit 8%); SLVT 5,773 cells,
                         21.64% (limit 35%)
   make scan-check-array SCAN SHIFT PASS: 37 chains, 1,157 shift cycles
   make signoff-shift-power
                         continuous shift: array 63.05 mW, worst drop 1.68%,
                         passes; tile 6.74 mW
   make flat-timing      FLAT TIMING FAIL: setup -84.2 ps at SS in func on 3
                         endpoints (equal to sign-off); hold -0.3 ps at FF in
                         func on 1 endpoint; slew over 320 ps on 52 pins at SS,
                         33 at FF, 39 at TT, in both modes

Flat skew at SS by group (min, max, mean in ps): the strip's groups 549.4
to 611.8 (means 583.3 to 588.2), the tiles 555.2 (r2c0) to 636.5 (r1c0)
(means 569.7 to 610.4). Besides the pad, the route moved the tiles' clock
pins: on sign-off's extraction u_tile_r0c1's pin came 19.5 ps earlier at
SS and u_tile_r1c0's 8.4 ps earlier, since the router's later iterations
may rip up any net near a violation, the trunks too.

Flat timing against sign-off: setup at SS is the same (-84.2 ps), and the
worst path from the strip into a tile keeps +4.0 ps flat (+32.2 ps before
the pad). Hold from a tile into the strip is -0.3 ps at FF flat, from
u_tile_r0c1/g_pe[0].u_pe/result[11] to u_stream_output/exit_q[147], where
sign-off with the tile's views passes: the strip's registers came 12 ps
later and u_tile_r0c1's clock pin 16 ps earlier at FF. Hold in shift and
at the other corners passes flat (+4.2 ps at FF in shift).
