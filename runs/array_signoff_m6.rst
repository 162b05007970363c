Array with the tiles' M6 open: detailed route, final stage and whole sign-off run
================================================================================

This run took the array of ``array_open_m6`` from its global-route
database (``5_1_grt.odb``, written by the flow of commit bf16e14, with the
tile views of that run) through detailed route and the final stage, then
made a whole ``signoff run`` and ran the project's checks on the final
netlist. It is the first layout of the flow with the tiles' M6 open and the
28.08 um strip to reach sign-off. The clock tree is that run's: the
branches to the channels of ``array_channel_clock`` came later and are not
in this layout.

Detailed route
--------------

``make array-route ARRAY_CORES=13`` (13 threads, beside two-thread runs of
``array_channel_clock``), with the flow's DETAILED_ROUTE_END_ITERATION of
8: 3 h 52 min 42 s in all. From the router's log:

.. code-block:: text

   iteration  violations  elapsed   CPU time  (threads busy on average)
   0          22,766      32 min    5 h 24   9.9
   1           7,137      53 min    8 h 25   9.5
   2           5,825      42 min    6 h 26   9.2
   3           1,106      36 min    5 h 00   8.3
   4             461      16 min    1 h 35   5.8
   5             326      12 min      29 min 2.5
   6             194       9 min      17 min 1.9
   7             183      14 min      22 min 1.6
   8             151      14 min      22 min 1.6

Iterations 0 to 2 gave the same counts as the stopped route of
``array_open_m6`` at 14 threads (22,766, 7,137 and 5,825), so on this
database the router's result did not depend on 13 or 14 threads. The last four iterations keep fewer than
three threads busy: their time goes to a few regions, not to the count.

All 151 violations are in the strip: 94 at x 40 to 60 um, y 10 to 20 um,
20 just above it (y 20 to 28 um), 27 at x 140 to 160 um, y 20 to 28 um,
and the rest near them; by type 69 end-of-line keep-out, 36 shorts, 18
end-of-line spacing, 13 metal spacing, 8 cut spacing, 7 rechecks. A
diagnostic session on the global-route database counted the cells there:

.. code-block:: text

   box (um)            cells  utilization  most common                       modules
   x 40-60, y 10-20    1,273  87.1%        443 BUF, 210 SDFH, 147 INV, 72 HB4  u_stream_input 1,064, u_config_decoder 130
   x 40-60, y 20-28      614  67.7%        225 BUF, 140 SDFH, 60 HB4           u_stream_input 278, u_config_decoder 168
   x 140-160, y 20-28    520  50.2%        164 BUF, 163 AO221, 65 AO222        u_stream_output 404
   x 80-100, y 10-20     947  70.9%        157 SDFH, 111 BUF, 106 INV          u_config_decoder 427 (no violation)

Placement's target density is 0.65, but the buffers that repair adds after
global placement (the placer's own timing-driven buffering is off, see the
array's configuration) are legalised beside their nets, and the input
stream's spot at x 40 to 60 um ends 87% full. That is the cause to remove
in the next placement.

Final stage
-----------

``make array-final ARRAY_CORES=14``: 10 minutes, with the tile's GDS merged
into ``6_final.gds``. The flow's figures on the final database (its own
extraction; sign-off's figures below are the reference):

.. code-block:: text

   instances 28,564 (40,444 fill, decap and taps besides); top's cells 4,375.3 um2
   setup slow  -32.3 ps, TNS -796.6 ps
   hold fast   -14.3 ps, TNS -122.9 ps; hold slow -8.6 ps
   clock latency at slow 439.0 to 777.2 ps, mean 682.2 ps

``runs/pictures/array_signoff_m6.png`` is the final database as the flow's
picture script draws it (flow/array/picture.tcl).

Whole sign-off run
------------------

``signoff run signoff/array.toml --out build/signoff/array -j 10 --record``
(signoff 1.6d) on the final database and GDS: 36 minutes, of which drc
took the most (2,148 s). It rewrote the array's rows of
``runs/signoff.csv``. Verdict SIGNOFF FAIL: 22 checks passed; failed:
clocks; open (failing with a pending row): routing, ir, drc, lvs, slack,
electrical. The clocks failure is bookkeeping: its clock-slew item now
passes, so the pending row that described the first build's 136.9 ps had
nothing under it and is removed (``signoff run --only clocks`` with the row
removed: see below). Excerpts of its report.json:

.. code-block:: text

   lock, placement, grid, size, design, structure, equiv, macros, crossings,
   parasitics, corners, bench, coverage, exceptions, constrained, sdc,
   gatesim, power, rtl, mutants, levels, goals            pass
   placement   28,564 cells, 4,375.3 um2; 69.2% with the tiles' area; taps pass
   coverage    lines 99.2%, branches 99.1%; mutants 100%
   slack       setup func SS -32.3 ps (57 of 12,161 endpoints, u_stream_output
               exit_q to stage5_results), TT +128.6, FF +200.9 ps
               hold func SS -8.6 (3), TT -9.2 (8), FF -14.3 ps (16 endpoints,
               the input stream's entry lines); shift: the same hold figures,
               setup +1,552.1 ps at SS
   clocks      10 of 11 items pass; the only failure is the stale pending row
   electrical  slew over 320 ps on 79 pins at SS, 43 at TT, 40 at FF; worst
               461.5 ps at clkbuf_leaf_108_clk_rise/A (clock leaf buffers fed
               from the channel between tile rows 0 and 1); the clk port's
               buffer item passes
   power       67.77 mW with the workload at TT (tiles 54.38 mW of it)
   ir          VDD 1.64% passes; VSS 2.55%, 17.9 mV at clkbuf_leaf_1_clk_rise
               (1.8, 12.4 um) (limit 1.9%)
   routing     144 violations in 17 rule and layer items, 36 shorts among
               them; 0 of 30,627 signal nets open
   drc         8 markers in 3 rules (M4.AUX.3 4, M4.S.2 2, M5.S.2 2) at
               x 43.5 to 46.8 um, y 18.6 to 21.6 um; 258 rules run
   lvs         26 shorts (two to VDD and VSS), no opens
   figures     wire length 380,636 um; 364,566 vias

Against the first routed build (``array_final``): setup -32.3 ps (-96.2),
hold -14.3 ps at FF in func (-17.5) and in shift (-44.5 at FF, -58.3 at
SS), 144 route violations (195), 8 DRC markers (16), 26 shorts (24), VSS
drop 2.55% (2.85%), VDD drop now within its limit, the clk port buffered,
clock pins' slew within its limit, 79 pins over the slew limit (98).

Continuous shift (``make signoff-shift-power``, ``--only power,ir`` with
signoff/array_shift.toml and signoff/tile_shift.toml): array 63.61 mW, IR
drop 1.32% on VDD and 1.70% on VSS, both pass; tile 6.74 mW, both pass.

Project checks on the final netlist
-----------------------------------

- Scan shift (``make scan-check-array``, Icarus, 21 minutes): SCAN SHIFT
  PASS, 37 chains, 1,157 shift cycles.
- Cell mix (``make cell-mix-array``): 28,564 cells, 4,375.3 um2; hold
  buffers 2,466, 210.2 um2, 4.80% of cell area (limit 8%); SLVT 5,833
  cells, 20.42% (limit 35%). CELL MIX PASS.
- Flat core-clock skew (``make clock-skew``, every tile copy's netlist and
  SPEF with the top's): CLOCK SKEW FAIL.

.. code-block:: text

   corner   registers  earliest  latest   skew
   slow     35,269     640.2     777.2    137.1 ps
   fast     35,269     409.6     540.9    131.3 ps
   typical  35,269     498.2     626.5    128.3 ps
   slow, by group: config decoder 645.5 to 777.2, stream input 648.2 to
   777.0, stream output 640.2 to 707.7; tile means 664.0 (r2c0) to
   742.2 ps (r1c0)

  The latest registers belong to the configuration decoder and the input
  stream, the modules whose clock leaves hang on the buffers in the channel
  (their leaf buffers are the ones sign-off's slew item names); the strip's
  other modules end by 707.7 ps at SS. Which registers sit behind which
  leaf was not traced on the extracted netlist. The flow's estimate at global
  route was 113.6 ps. ``array_channel_clock`` removes this cause in the
  flow; the tiles' means still spread 78 ps at SS here, which the next
  layout has to show balanced on extracted wires.

Flat timing (``make flat-timing FLAT_THREADS=8``, sta with every tile
copy's netlist and SPEF and the top's, about 40 minutes): FLAT TIMING FAIL.

.. code-block:: text

   mode   corner   setup WNS  failing  hold WNS  failing   (ps)
   func   slow       -32.3       67      -8.6        3
   func   fast      +210.9        0     -14.3       27
   func   typical   +125.9        0      -9.2        8
   shift  slow     +1473.4        0      -8.6        3
   shift  fast     +1751.1        0     -14.3       28
   shift  typical  +1643.7        0      -9.2        8
   every session: 0 unannotated nets, 0 of 35,269 registers without a clock;
   max slew over 320 ps on 79 pins at SS, 40 at FF, 43 at TT, worst
   clkbuf_leaf_108_clk_rise/A (461.5 ps at SS)

The flat worst setup slack now equals sign-off's with the tile's views
(-32.3 ps); in the first build they differed by 191 ps (-287.1 against
-96.2), on configuration wires into ``u_tile_r2c1`` whose slew the 320 ps
limit in both array SDCs now bounds. Hold agrees with sign-off at every
corner. The slew misses are the clock leaf buffers named above.
