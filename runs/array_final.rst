Array, third build: strip rebalanced on the router's wires, detailed route, final stage and first whole sign-off run
=================================================================================================================

This run took ``cgra_array`` from global placement (which stitches the top's
scan chains, with the stitch fix for buffered tie cells) through the final
stage, on the tile views of the build recorded in ``array_route`` (the tile
was not rebuilt: its sources are unchanged and its whole sign-off run passes
on the same GDS). Commands: ``make array-place ARRAY_CORES=12``, ``make
array-cts ARRAY_CORES=12``, then ``make array-grt``, ``array-route`` and
``array-final`` with ``ARRAY_CORES=14``. A first detailed route of this
database was stopped after iteration 10; a second one, from the same
global-route database and at the same 14 threads, ran to the end with the
iteration cap of 8 (section "Detailed route"), and the final stage and a
whole ``signoff run`` followed.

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

The first detailed route of this database (14 threads, the flow's cap then
40 iterations) was stopped in its twelfth iteration when a session had to
close. Its counts after iterations 0 to 10 were 23,072, 6,884, 5,654,
1,272, 567, 413, 366, 248, 207, 196 and 140, at 22 to 39 minutes an
iteration for the first four and about 8 minutes each from iteration 5 on.

The route was then run again from the same global-route database, at the
same 14 threads, with ``DETAILED_ROUTE_END_ITERATION`` set to 8 in
flow/array/config.mk so that the final stage and a whole sign-off run fit
in one session (``make array-route ARRAY_CORES=14``). The router ran
iterations 0 to 8 and gave the same counts as the first run, iteration for
iteration, which shows that it repeats at a fixed thread count. From the
router's log (the first three iterations were slower than in the first run
because a 22-minute sign-off run of the tile and a CI run shared the
machine):

.. code-block:: text

   iteration  violations  elapsed
   0          23,072      37 min 59 s
   1           6,884      44 min 45 s
   2           5,654      33 min 42 s
   3           1,272      25 min 56 s
   4             567      18 min 13 s
   5             413       9 min 59 s
   6             366      10 min 51 s
   7             248      10 min  1 s
   8             207      10 min 14 s
   whole step: 3 h 25 min 25 s, 17.1 GB peak; antenna check 0 net and 0 pin violations

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0     15      0      3      0
   EOL                  4      0      8      0      2      0      1
   Metal Spacing        8      0     11      0      2      0      1
   Recheck              0      0      8      0      2      0      0
   Short               16      2     15      0     13      1      2
   eolKeepOut          24      0     27      0     36      0      6

Where they are. Of the 207 violations in the router's report, 200 lie
within x 0 to 20 um and y 0 to 10 um, the strip's southwest corner, and 197
involve nets of the stream input (``u_stream_input``) or the top's own
nets; the report after iteration 10 of the first run had 140 of 140 there.
A count of the routed database (an OpenROAD script on ``5_2_route.odb``)
gives that 20 x 10 um corner 1,272 cells besides fill and taps, against 728
in the 20 x 10 um beside it: 447 of them are hold buffers (BUFx2) and 121 the
input buffers of the ``s_axis_`` ports, whose 132 pins run up the west edge
on M4 at 0.288 um pitch from y = 2.0 um. The hold buffers delay the input
stream's data into capture registers whose clock arrives later than the
registers' mean arrival, from which the input budget counts. The corner is
therefore packed with small cells that each need pin access, next to a row
of pins at minimum pitch.

Final stage
-----------

The first final stage (``make array-final ARRAY_CORES=14``) wrote the
database, netlist and SPEF and then stopped in the flow's report with
PSM-0021: M8 and M9, which carry the grid's top straps, have no resistance
in the platform. flow/array/pre_final_report.tcl (PRE_FINAL_REPORT_TCL) now
gives them the extraction rules' values, as the floorplan IR script
already did. The stage was then run again; the flow took the failed
report's log as done, so it went on to the GDS merge (``6_final.gds``, with
the tile's GDS merged) without repeating the report. The flow's own final
report with the hook has therefore not run yet; the database, netlist and
SPEF are the ones written before the report's IR step. A separate OpenROAD
session on ``6_final.odb`` with the platform's RC, the hook and one Liberty
file ran ``analyze_power_grid -net VSS`` to the end without PSM-0021; it
loaded no power, so its drop figure means nothing and is not used.

``runs/pictures/array_final.png`` is the final database's cells without the
grid (flow/array/picture.tcl).

The project's path report on the final database (``array_paths_6_final``,
flow/array/paths.tcl, its own extraction) gave setup +91.5 ps and hold
-100.2 ps at FF, far from sign-off's figures below; it is not used here.

Whole sign-off run
------------------

``signoff run signoff/array.toml -j 10 --record`` (signoff 1.6d) on the
final database and GDS: 2,732 s, of which drc took the most. Verdict
SIGNOFF FAIL: 18 checks passed; failed: crossings, placement, power,
electrical, levels, record; open (failing with a pending row): routing,
ir, drc, lvs, slack, clocks. Four of the failures are rows of the pending
list that no longer fail (placement, power, levels and record passed their
own items); those rows are now removed. The crossings failure was 32
unlisted crossings from ``scan_in`` into the tiles' ``scan_in`` pins in
func, where the SDC declares paths from those ports false; they are now
listed in signoff/array.toml as a static crossing for func, and ``signoff
run --only crossings`` on the same netlist then passed (3 of 3 items). No
whole run has been made since those two changes.

Excerpts of its report.json:

.. code-block:: text

   lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
   structure, macros, grid, parasitics, corners, sdc, constrained,
   exceptions, goals                                      pass
   placement   27,910 cells, 4,172.3 um2; 69.9% with the tiles' area; taps pass
   slack       setup func SS -96.2 ps (6 endpoints), TT +109.8, FF +182.6
               hold func SS -14.4, TT -16.1, FF -17.5 ps (80 endpoints)
               hold shift SS -58.3, TT -47.0, FF -44.5 ps (86 endpoints)
               setup shift +1,481.8 ps at SS
   clocks      port skew 47.2 ps at SS (limit 50), clock_skew_ns 0.1126 with
               the tile's views; slew 136.9 ps at TT on 3 of 4,781 pins (limit 60)
   electrical  slew over 320 ps on 98 pins at SS, 31 at TT and FF (worst
               471.5 ps at wire1599/A); clk port without a buffer
   power       67.21 mW with the workload (tiles 54.38 mW of it)
   ir          VDD 1.95%, VSS 2.85% at hold4466 (1.3, 10.3 um) (limit 1.9%)
   routing     195 violations, 187 of them at x < 20 um, y < 10 um
   drc         16 markers in 5 rules, all at x 6.7 to 9.4 um, y 4.1 to 9.0 um;
               186 of the die's 930 windows drawn
   lvs         24 shorts (two to VDD and VSS), 0 of 29,981 nets open
   levels      222,414 cells in all levels; the tile's run says PASS
   figures     period 1 ns; synth 21,406 cells; wire length 373,674 um

The same database in continuous shift (``make signoff-shift-power``'s array
half, ``signoff run signoff/array_shift.toml --only power,ir``): 63.16 mW
(53.95 mW of it the tiles at 6.744 mW each), IR drop 1.44% on VDD and 1.78%
on VSS; both checks pass.

Project checks on the final netlist
-----------------------------------

- Scan shift (``make scan-check-array``, Icarus, about 24 minutes): SCAN
  SHIFT PASS, 37 chains, 1,157 shift cycles; every tile chain and the top's
  five chains (952 to 957 flip-flops each) shift their pattern to
  ``scan_out``. The same check with ``SCAN_SHIFT_ARGS="--break 34:500"``
  (the SI of ``u_stream_output/stage5_results[8]``, position 500 of the
  top's chain 34, cut in the simulated copy) gave SCAN SHIFT FAIL with
  14,795 mismatches, every one on chain 34.
- Cell mix (``make cell-mix-array``): 27,910 cells, 4,172.3 um2; hold
  buffers 2,568, 187.2 um2, 4.49% of cell area (limit 8%); SLVT 5,849 cells,
  20.96% (limit 35%). CELL MIX PASS.
- Flat core-clock skew (``make clock-skew``, every tile copy's netlist and
  SPEF with the top's): CLOCK SKEW FAIL.

.. code-block:: text

   corner   registers  earliest  latest   skew
   slow     35,269     640.7     787.0    146.3 ps
   fast     35,269     387.5     486.0     98.5 ps
   typical  35,269     479.1     596.7    117.6 ps
   slow, means: stream input 710.3 (640.7 to 753.2), stream output 692.7,
   config decoder 705.5; tiles r2c0 711.7, r0c0 718.0, r1c1 728.3,
   r2c1 729.0, r0c2 729.5, r1c2 736.5, r0c1 754.5, r1c0 760.9

  At global route the flow's estimate of the same skew was 85.4 ps. On
  extracted wires two things spread it: the stream input's entry-line
  registers span 112 ps by themselves, and the tiles' mean arrivals span
  49 ps. The rebalance at global route was judged on the router's
  parasitics, which do not hold after detailed routing.

Flat timing (``make flat-timing FLAT_THREADS=4``, sta with every tile
copy's netlist and SPEF and the top's, about 46 minutes): FLAT TIMING FAIL.

.. code-block:: text

   mode   corner   setup WNS  failing  hold WNS  failing   (ps)
   func   slow      -287.1       54     -14.4        7
   func   fast        +3.6        0     -17.5       88
   func   typical   -116.7        6     -16.1       14
   shift  slow     +1218.7        0     -31.6       11
   shift  fast     +1506.7        0     -42.3       98
   shift  typical  +1387.3        0     -35.2       18
   func slow worst: u_config_decoder/cfg_data[42] to
                    u_tile_r2c1/cfg_data_q[42] (strip to tile), 45 endpoints

Sign-off with the tile's Liberty views gave -96.2 ps for the same mode and
corner. The flat path ends on the register inside the far northwest tile
(``u_tile_r2c1``), at the end of the longest configuration wires from the
strip, the same kind of long nets that break the slew limit at the top
(worst 471.5 ps). Why the view reads 191 ps better than the flat netlist
on these paths was not traced in this run; a slow edge into the tile that
the view's tables do not reach is one candidate. Hold across the boundary
agrees with sign-off within a few ps.

ECO trial
---------

``make array-eco ECO_SOURCE=6_final ECO_THREADS=4`` with sign-off's SS and FF
SPEF (copied from the run above) read the same slack as sign-off (setup
-96.2 ps at SS, hold -17.5 ps at FF). Its repair brought setup to +1.2 ps
(9 resized cells, 1 buffer) and hold to -0.5 ps against its 5 ps margin,
with 171 cells added and 7 resized; 367 nets changed and 1,982 wires were
removed. Its detailed route then ran track assignment over the whole die
and was 10% into iteration 0 after 11 min 47 s at 4 threads, so it would
have taken hours; it was stopped, and its database is not used.
