Runs
====

Each row is one stage of a run that decided something. Timing is the flow's
own estimate at SS in ``func`` (setup) and FF (hold), before sign-off
extraction. Area is the cell area without fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Tile, depth 8 (``tile_context_depth``)
     - Placement
     - -87.7
     - -6.27
     - -6.9
     - 
     - 
     - 3,917
   * - Tile, depth 8
     - Detailed route
     - -40.1
     - -1.36
     - -6.5
     - 0
     - 
     - 4,285
   * - Tile, depth 6 (``tile_context_depth``)
     - Placement
     - -114.0
     - -7.57
     - -6.9
     - 
     - 
     - 3,633
   * - Tile, depth 7 (``tile_routed``)
     - Placement
     - +25.7
     - 0
     - -9.3
     - 
     - 
     - 3,752
   * - Tile, depth 7
     - Clock tree
     - +1.3
     - 0
     - +9.7
     - 
     - 
     - 4,058
   * - Tile, depth 7
     - Detailed route
     - +3.7
     - 0
     - +7.9
     - 0
     - 0
     - 4,062
   * - Array on the depth-7 tile (``array_placement``)
     - Placement
     - +74.4
     - 0
     - -19.1
     - 
     - 
     - 3,587 (top's own cells)
   * - Array on the depth-7 tile
     - Clock tree
     - -25.2
     - -0.03
     - +3.4
     - 
     - 
     - top's own cells, 1,995 hold buffers
   * - Array on the depth-7 tile
     - Global route
     - -38.3
     - -0.20
     - -38.3
     - 0
     - 
     - 4,150 (top's own cells)
   * - Array on the rebuilt tile (``array_route``)
     - Global route
     - -21.1
     - -0.02
     - -32.6
     - 0
     - 
     - 
   * - Array, strip rebalanced at global route (``array_final``)
     - Global route
     - -0.6
     - -0.00
     - -21.9
     - 0
     - 
     - 4,172 (top's own cells)
   * - Array, strip rebalanced at global route
     - Detailed route (stopped in iteration 11)
     - 
     - 
     - 
     - 
     - 140 after iteration 10
     - 
   * - Array, strip rebalanced at global route
     - Detailed route, 9 iterations (0 to 8)
     - 
     - 
     - 
     - 
     - 207
     - 
   * - Array, strip rebalanced at global route
     - Final, sign-off's extraction (``func``; hold in ``shift`` at FF -44.5)
     - -96.2
     - -0.26
     - -17.5
     - 0
     - 195 (sign-off routing)
     - 4,172 (top's own cells)
   * - Array rebuild, 320 ps slew limit (``array_rebuild``)
     - Clock tree
     - +20.0
     - 0.00
     - +2.2
     - 
     - 
     - 4,182 (top's own cells)
   * - Array rebuild, 320 ps slew limit
     - Global route, layer adjustment 0.10 on M2 to M6
     - +3.0
     - 0.00
     - -18.3
     - 0
     - 
     - 4,318 (top's own cells)
   * - Array rebuild, 320 ps slew limit
     - Detailed route, after iteration 8 (router's count)
     - 
     - 
     - 
     - 
     - 131
     - 
   * - Array, tiles' M6 open, 28.08 um strip (``array_open_m6``)
     - Clock tree
     - -9.3
     - -0.02
     - +5.0
     - 
     - 
     - 4,170 (top's own cells)
   * - Array, tiles' M6 open, 28.08 um strip
     - Global route, 0.10 on M2 to M6, hold repaired after the clock's balancing
     - +7.7
     - 0.00
     - +10.0
     - 0
     - 
     - 4,375 (top's own cells)
   * - Array, tiles' M6 open, 28.08 um strip
     - Detailed route, stopped in iteration 3 (router's count)
     - 
     - 
     - 
     - 
     - 5,825 after iteration 2
     - 
   * - Array, tiles' M6 open, 28.08 um strip (``array_signoff_m6``)
     - Detailed route from the global route above, 13 threads, 3 h 53 min
     - -32.3
     - -0.80
     - -14.3
     - 
     - 151 (router's count after iteration 8)
     - 4,375 (top's own cells)
   * - Array, tiles' M6 open, 28.08 um strip
     - Final stage and whole sign-off run (sign-off's figures): SIGNOFF FAIL, 22 checks passed
     - -32.3
     - 
     - -14.3
     - 
     - 144 route violations, 8 DRC markers, 26 shorts
     - 4,375 (top's own cells)
   * - Array, clock branches to the channels (``array_channel_clock``)
     - Clock tree, on ``array_open_m6``'s placement
     - +22.3
     - 0.00
     - +4.7
     - 
     - 
     - 4,102 (top's own cells)
   * - Array, clock branches to the channels
     - Global route, flat skew 74.7 / 73.0 ps at slow / fast
     - +32.2
     - 0.00
     - +10.0
     - 0
     - 
     - 4,197 (top's own cells)
   * - Array, clock branches to the channels (``array_signoff_channels``)
     - Detailed route and final stage (flow's extraction)
     - -23.5
     - -0.06
     - -5.8
     - 
     - 14 (router's count after iteration 8)
     - 4,197 (top's own cells)
   * - Array, clock branches to the channels
     - Final stage and whole sign-off run (sign-off's figures): SIGNOFF FAIL, 23 checks passed
     - -23.5
     - 
     - -0.5 (shift)
     - 
     - 14 route violations, 4 shorts, no DRC marker in the windows run
     - 4,197 (top's own cells)
   * - Array, ECO stage (``array_eco``)
     - Repair on sign-off's extraction, before routing (ECO session)
     - +8.5
     - 0.00
     - +6.9
     - 
     - 
     - 
   * - Array, ECO stage
     - Incremental route and final stage (flow's extraction)
     - -84.2
     - -0.22
     - +6.6
     - 
     - 1 (router's count after iteration 8)
     - 4,200 (top's own cells)
   * - Array, ECO stage
     - Whole sign-off run (sign-off's figures): SIGNOFF FAIL, 24 checks passed; flat skew 87.1 ps at SS
     - -84.2
     - 
     - met in both modes
     - 
     - 1 route violation, LVS clean, no DRC marker in the windows run
     - 4,200 (top's own cells)
   * - Array, second ECO round (``array_eco_grid``)
     - Repair on sign-off's extraction of the first round, before routing (ECO session)
     - +18.5
     - 0.00
     - +12.0
     - 
     - 
     - 
   * - Array, second ECO round
     - Incremental route and final stage (flow's extraction)
     - +19.0
     - 0.00
     - +11.7
     - 
     - 1 (router's count after iteration 8)
     - 4,211 (top's own cells)
   * - Array, grid ECO (``array_eco_grid``)
     - Whole sign-off run (sign-off's figures): SIGNOFF OPEN, 27 checks passed; IR VSS 1.41%; flat skew 86.5 ps at SS
     - +18.9
     - 
     - +11.7
     - 
     - 1 route violation, LVS clean, no DRC marker in the windows run
     - 4,211 (top's own cells)
   * - Array, third ECO round (``array_eco3``)
     - Route-aware slew repeaters and repair on sign-off's extraction of the grid ECO's layout, before routing (ECO session)
     - +18.9
     - 0.00
     - +12.0
     - 
     - 
     - 
   * - Array, third ECO round
     - Incremental route and final stage (flow's extraction)
     - +25.1
     - 0.00
     - +12.0
     - 
     - 1 (router's count after iteration 8)
     - 4,242 (top's own cells)
   * - Array, third ECO round
     - Whole sign-off run (sign-off's figures): SIGNOFF OPEN, 27 checks passed; slew 19 pins, worst 675.2 ps; flat setup -13.4 ps at SS, so not signed
     - +25.1
     - 
     - +12.0
     - 
     - 1 route violation, LVS clean, no DRC marker in the windows run
     - 4,242 (top's own cells)
   * - Array, fourth ECO round (``array_eco4``)
     - Slew nets rerouted with M8 at no capacity in the global router's range, and repair, on sign-off's extraction of the grid ECO's layout, before routing (ECO session)
     - +18.9
     - 0.00
     - +12.0
     - 
     - 
     - 
   * - Array, fourth ECO round
     - Incremental route and final stage (flow's extraction)
     - +21.2
     - 0.00
     - +12.0
     - 
     - 0 (router's count after iteration 5)
     - 4,212 (top's own cells)
   * - Array, fourth ECO round
     - Whole sign-off run (sign-off's figures): SIGNOFF PASS, 29 checks passed; worst slew 288.4 ps; flat setup +16.9 ps at SS and hold +2.2 ps at FF; flat skew 84.9 ps at SS
     - +21.2
     - 
     - +12.0
     - 
     - 0 route violations, LVS clean, no DRC marker in the windows run
     - 4,212 (top's own cells)
   * - Tile rebuilt in its frozen outline (``tile_signoff``)
     - Whole sign-off run: SIGNOFF PASS, 27 checks passed
     - +2.9
     - 0.00
     - +8.6
     - 
     - 0 route violations, LVS clean, no DRC marker in the windows run
     - 4,071
   * - Array, frozen outline, mended strip RTL (``array_frozen``)
     - Global route, M8 at no capacity in the router's range
     - -2.7
     - 0.00
     - +10.0
     - 0
     - 
     - 4,325 (top's own cells)
   * - Array, frozen outline, mended strip RTL
     - Detailed route, 12 threads, 2 h 21 min, and final stage
     - -32.3
     - -0.16
     - -8.0
     - 
     - 44 (router's count after iteration 8)
     - 4,325 (top's own cells)
   * - Array, frozen outline, mended strip RTL
     - Whole sign-off run (sign-off's figures): SIGNOFF FAIL, 21 checks passed; slew over the limit on 15 pins; VSS drop 2.50%
     - -32.3
     - -0.16
     - -3.5
     - 
     - 31 route violations, 8 LVS shorts, 4 DRC markers in the windows run
     - 4,325 (top's own cells)
   * - Array, 128-result output FIFO (``array_rate``)
     - Placement, density 0.80
     - +85.0
     - 0.00
     - -20.1
     - 
     - 
     - 4,519 (top's own cells)
   * - Array, 128-result output FIFO
     - Clock tree
     - +21.3
     - 0.00
     - +3.5
     - 
     - 
     - 5,070 (top's own cells)
   * - Array, 128-result output FIFO
     - Global route, the clock nets' wide-spacing rules off; legalization after repair moved cells up to 94 um
     - -700.0
     - -11.62
     - +10.1
     - 0
     - 
     - 5,205 (top's own cells)
   * - Array, 128-result output FIFO
     - Detailed route, 14 threads, 1 h 58 min, and final stage (flow's extraction)
     - +43.6
     - 0.00
     - -74.1
     - 
     - 3,134 (router's count after iteration 8)
     - 5,205 (top's own cells)
   * - Array, 128-result output FIFO
     - Whole sign-off run (sign-off's figures): SIGNOFF FAIL, 21 checks passed; 532 pins over the slew limit; VDD drop 1.18%, VSS 1.79%
     - -861.9
     - -15.91
     - met
     - 
     - 224 LVS shorts; 313 DRC markers in 11 rules in the 186 windows run
     - 5,205 (top's own cells)
   * - Array, rows in the side margins (``array_margins``)
     - Placement, density 0.60, 3 threads
     - +68.9
     - 0.00
     - -19.7
     - 
     - 
     - 4,550 (top's own cells)
   * - Array, rows in the side margins, first build
     - Clock tree, 7 threads
     - +25.7
     - 0.00
     - +12.7
     - 
     - 
     - 5,081 (top's own cells)
   * - Array, rows in the side margins, first build
     - Global route, 7 threads
     - +8.7
     - 0.00
     - +15.0
     - 0
     - 
     - 5,155 (top's own cells)
   * - Array, rows in the side margins, first build
     - Detailed route, 14 threads, 32 min, and final stage (flow's extraction)
     - +137.8
     - 0.00
     - -69.6
     - 
     - 0 (router's count after iteration 8)
     - 5,155 (top's own cells)
   * - Array, rows in the side margins, first build
     - Whole sign-off run (sign-off's figures): SIGNOFF FAIL, 23 checks passed; 84 pins over the slew limit, clock slew 124.7 ps at TT, 7 V7.AUX.1 markers
     - -10.1
     - -0.01
     - -18.0
     - 
     - 0 LVS shorts; 7 DRC markers in the 186 windows run
     - 5,155 (top's own cells)
   * - Array, rows in the side margins, clock gates' first buffers moved and long leaves split (first try)
     - Clock tree, 14 threads
     - +20.6
     - 0.00
     - +13.0
     - 
     - 
     - 5,065 (top's own cells)
   * - Array, rows in the side margins, clock gates' first buffers moved and long leaves split (first try)
     - Global route, 14 threads
     - -1.2
     - 0.00
     - +14.8
     - 0
     - 
     - 5,121 (top's own cells)
   * - Array, rows in the side margins, clock gates' first buffers moved and long leaves split
     - Clock tree, 10 threads
     - +20.5
     - 0.00
     - +13.5
     - 
     - 
     - 5,091 (top's own cells)
   * - Array, rows in the side margins, clock gates' first buffers moved and long leaves split
     - Global route, 10 threads
     - +22.4
     - 0.00
     - +15.0
     - 0
     - 
     - 5,144 (top's own cells)
   * - Array, rows in the side margins, clock gates' first buffers moved and long leaves split
     - Detailed route, 10 threads, 39 min, and final stage (flow's extraction)
     - +149.9
     - 0.00
     - -73.0
     - 
     - 0 (router's count after iteration 8)
     - 5,144 (top's own cells)
   * - Array, rows in the side margins, clock gates' first buffers moved and long leaves split
     - Whole sign-off run (sign-off's figures): SIGNOFF FAIL, 23 checks passed; 26 pins over the slew limit at SS, clock slew 83.3 ps at TT on 10 pins; VDD drop 0.98%, VSS 1.25%
     - -15.2
     - -0.02
     - -1.0
     - 
     - no LVS short; no DRC marker in the 186 windows run
     - 5,144 (top's own cells)
