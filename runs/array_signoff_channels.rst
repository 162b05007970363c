Array with clock branches to the channels: detailed route, final stage and whole sign-off run
============================================================================================

This run took the array of ``array_channel_clock`` from its global-route
database (``5_1_grt.odb``, written by the flow of commit ac37add on the
placement of ``array_open_m6``, with the same tile views) through detailed
route and the final stage, then made a whole ``signoff run`` and ran the
project's checks on the final netlist. It is the first routed layout with
the top's clock branches to the channels between tile rows. The placement,
and with it the strip's crowded patch at x 40 to 60 um, is the one of
``array_signoff_m6``.

Detailed route
--------------

``make array-route ARRAY_CORES=13`` (13 threads, the flow's
DETAILED_ROUTE_END_ITERATION of 8): 2 h 28 min 49 s in all, against
3 h 52 min for ``array_signoff_m6``. From the router's log:

.. code-block:: text

   iteration  violations  elapsed   CPU time   (array_signoff_m6)
   0          20,805      31 min    5 h 18     22,766
   1           6,064      45 min    7 h 08      7,137
   2           4,815      30 min    4 h 39      5,825
   3             891      24 min    3 h 22      1,106
   4             333       9 min      47 min      461
   5             114       2 min       5 min      326
   6              52       1 min       2 min      194
   7              18       6 min       6 min      183
   8              14       1 min       1 min      151

The 14 left are in three spots: x 42.7 to 43.1 um, y 116.2 to 117.9 um (in
the channel between tile rows 0 and 1, cells of the input stream's entry
line 3), x 141.3 um, y 23.4 um and x 132.1 um, y 22.7 um (the stream
output, at the strip's top edge). By type: 6 end-of-line keep-out, 5
shorts, 2 metal spacing, 1 end-of-line spacing. The strip's patch at x 40
to 60 um, y 10 to 20 um, where 94 of the 151 of ``array_signoff_m6`` lay,
has none: the strip's clock tree no longer climbs through it to the
channels.

Final stage
-----------

``make array-final ARRAY_CORES=13``: 11 minutes, with the tile's GDS merged
into ``6_final.gds``. The flow's figures on the final database (its own
extraction; sign-off's figures below are the reference):

.. code-block:: text

   instances 26,639 (41,582 fill, decap and taps besides); top's cells 4,196.5 um2
   setup slow  -23.5 ps, TNS -62.9 ps
   hold fast   -5.8 ps, TNS -8.1 ps; hold slow +15.5 ps
   clock latency at slow 347.7 to 589.0 ps, mean 559.8 ps

``runs/pictures/array_signoff_channels.png`` is the final database as the
flow's picture script draws it (flow/array/picture.tcl).

Whole sign-off run
------------------

``signoff run signoff/array.toml --out build/signoff/array -j 10 --record``
(signoff 1.6d) on the final database and GDS, beside the project's checks
below: 42 minutes (drc 2,507 s), SIGNOFF FAIL, 23 checks passed; the
only failed check, drc, failed on its stale pending row alone ("nothing
fails under the pending row array:drc: remove the row"), and the row is
removed. It rewrote the array's rows of ``runs/signoff.csv``.
Open items, from report.json:

.. code-block:: text

   routing     14 violations (5 shorts), at the three spots above
   drc         no marker in the 186 of the die's 930 windows that the deck
               ran on (signoff samples the windows; --seed draws others);
               it failed only on the stale pending row
   lvs         4 shorts: VSS to u_stream_output/_01325_, three between nets of
               u_stream_input/g_entry[3].u_line and the stream output's
               _03851_ to _03939_ (the route's leftovers); 0 opens
   slack       setup func SS -23.5 ps (4 of 12,161 endpoints, 62.9 ps in
               all), u_reset/rst_strip to u_stream_input/g_entry[5].u_line
               entry[0]; hold shift FF -0.5 ps (1 endpoint, scan_in[4] to
               u_tile_r0c1/scan_in[0]); every other hold item passes, in
               func at SS, TT and FF and in shift at SS and TT
   electrical  slew over 320 ps on 79 pins at SS, 29 at TT, 24 at FF, the
               same in shift; worst wire1116/A 419.0 ps at SS, then
               scan_out_13__repeater23705/A 377.8 ps and
               u_stream_input/wire973/A 368.8 ps (TT): long signal wires,
               no clock pin among the worst
   ir          VSS 2.41% (16.9 mV) at clkbuf_leaf_3_clk_rise (3.6, 13.5 um),
               the strip's west end (limit 1.9%); VDD passes
   passed      power 66.26 mW with the workload (67.77 before), clocks,
               placement, grid, timing corners, gatesim, crossings, equiv and
               the rest of the 23

Against ``array_signoff_m6`` (same placement, older clock tree): setup
-32.3 to -23.5 ps at SS (57 to 4 endpoints), hold -14.3 ps at FF and
-8.6 ps at SS to a single -0.5 ps in shift at FF, route violations 144 to
14, DRC markers 8 to none in the windows run, LVS shorts 26 to 4, VSS
drop 2.55 to 2.41%. The slew misses are as many
at SS (79), but now on data wires, not on the clock leaf buffers that
failed there.

Project checks
--------------

On the final netlist, beside the sign-off run:

.. code-block:: text

   make cell-mix-array   CELL MIX PASS: 26,639 cells, 4,196.5 um2; hold buffers
                         881 (768 HB4xp67, 113 BUFx2), 86.6 um2, 2.06% of cell
                         area (limit 8%); SLVT 5,771 cells, 21.66% (limit 35%)
   make clock-skew       CLOCK SKEW FAIL at slow and typical: 118.8 ps at SS
                         (525.6 ps u_config_decoder/cfg_valid[6] to 644.4 ps
                         in u_tile_r1c0), 94.7 ps at FF (passes), 101.5 ps at
                         TT; 35,269 registers; 460 / 401 / 468 s a corner
   signoff run signoff/array_shift.toml --only power,ir
                         continuous shift: 63.04 mW, drop 1.32% VDD, 1.68% VSS,
                         both pass
   make scan-check-array SCAN SHIFT PASS: 37 chains, 1,157 shift cycles, every
                         chain's bits checked at scan_out

Flat clock skew fell from 137.1 ps at SS (``array_signoff_m6``) to
118.8 ps. What is left is the gap between the strip and the tiles, and the
tiles' spread, at SS (means): strip groups 558.7 to 564.1 ps, tiles 572.6
(r2c0) to 618.3 ps (r1c0). The tiles' insertion inside is the same in
every copy, so the spread of 45.7 ps comes from the array's trunk to the
eight tile clock pins, and the strip's tree runs about 37 ps early against
the tiles' mean (599.0 ps). Balancing the trunk and delaying the strip's root to the
tiles' mean would both narrow it; neither was tried in this run.

Flat timing (``make flat-timing``), which reads the sign-off run's report,
was started after that run and had not ended when this record was written;
it has no result here.

Vt ECO trial
------------

A threshold-voltage ECO stage (flow/common/vt_eco.tcl, ``make
array-vt-eco``) was written to close the last setup and hold misses without
rerouting: the kit's R, L and SL flavours of a cell differ only in the
implant layer (the LEF macros differ in nothing else), so a flavour swap
keeps every wire valid. It was tried on ``array_signoff_m6``'s final
database with that run's sign-off parasitics, three corners in one session:
its starting figures equalled sign-off's (setup -32.3 ps on 57 endpoints at
SS, hold -14.3 ps at FF, -9.2 ps at TT). Its greedy search swaps a cell,
reads the end point's slack and swaps back. In the full search, undoing
a trial swap did not restore the session's timing (worst setup slack from
-32.3 to -1,604.7 ps), and the stage's own check on that stopped it; the
same swap and undo in a session of their own, with the same slack queries,
gave the starting figures back exactly, so the cause was not found. The
stage is not usable as it stands and no layout of it is used.
