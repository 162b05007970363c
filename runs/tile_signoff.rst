Tile sign-off run
=================

A whole ``signoff run signoff/tile.toml -D tile_work=build/tile7`` (4 cores,
about 21 minutes) on the routed tile of the ``tile_routed`` record. It is
the first whole run of any level.

Verdict lines, as the tool printed them:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 14 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  design       14 of 14 items passed, 34 s
   FAIL  structure    5 of 6 items passed, 34 s
           fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": mesh_e_in[16], mesh_e_in[33], mesh_e_in[50], mesh_e_in[67], mesh_n_in[16] and 11 more
   PASS  grid         7 of 7 items passed, 76 s
   PASS  crossings    2 of 2 items passed, 112 s
   PASS  lvs          7 of 7 items passed, 114 s
   PASS  equiv        5 of 5 items passed, 382 s
   FAIL  electrical   12 of 13 items passed, 469 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  parasitics   3 of 3 items passed, 470 s
   PASS  corners      11 of 11 items passed, 471 s
   PASS  slack        30 of 30 items passed, 471 s
   PASS  routing      6 of 6 items passed, 822 s
   PASS  power        3 of 3 items passed, 911 s
   PASS  rtl          5 of 5 items passed, 918 s
   PASS  bench        15 of 15 items passed, 939 s
   PASS  exceptions   3 of 3 items passed, 1003 s
   PASS  constrained  19 of 19 items passed, 1003 s
   PASS  clocks       10 of 10 items passed, 1004 s
   PASS  sdc          20 of 20 items passed, 1004 s
   PASS  ir           2 of 2 items passed, 1051 s
   PASS  coverage     3 of 3 items passed, 1067 s
   PASS  gatesim      24 of 24 items passed, 1162 s
   PASS  drc          3 of 3 items passed, 1215 s
   PASS  mutants      2 of 2 items passed, 1234 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tile: run once with --record, and commit it
   SIGNOFF FAIL tile (not signed off): 24 passed; failed: structure, electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Figures from ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS / TT / FF
     - 3.8 / 89.7 / 125.4 ps
   * - Hold slack, ``func``, SS / TT / FF
     - 24.6 / 15.2 / 7.9 ps
   * - Setup slack, ``shift``, SS
     - 2,053.8 ps
   * - Hold slack, ``shift``, FF
     - 7.9 ps
   * - Clock skew, latency, slew at the registers
     - 38.8 ps, 248.6 ps, 24.8 ps
   * - Power in the 5x5 workload (``u_tile_r1c1``)
     - 6.81 mW
   * - Static IR drop
     - 0.071% (limit 0.5%)
   * - Placed cells, cell area, utilization
     - 29,835, 4,061 um2, 61.1%
   * - DRC
     - 0 (32,708 markers in 14 rules that stock blocks break too are not judged)
   * - Coverage, mutants
     - 100% lines and branches, 100% general and control mutants

Three items failed. ``structure`` named the 16 incoming link valid bits,
which no PE reads because only the array's exits use valid bits; they are now
listed under ``[[allow]]`` with that reason, and ``structure`` passes on the
same database. ``electrical`` found the four ``scan_out`` ports driven
straight by the last flip-flop of each chain; the stitching script now puts
a buffer in front of each chain's ports, which needs a new tile run.
``record`` needs a committed ``runs/signoff.csv`` row, which is written by a
whole run with ``--record`` once the tile is final.

The power and IR figures are for the functional workload only. The shift
workload (random data through every chain) has no configuration of its own
yet, so its power and IR drop were not measured.

Second whole run, with the scan port buffers
--------------------------------------------

The tile was rebuilt from synthesis with a buffer on each scan port and the
supplies of new cells connected after every stage (``make tile-abstract``,
``build/tile``), and the whole run was repeated with ``--record``, which
wrote ``runs/signoff.csv``. Every design check passed, ``electrical``
included. The two failures left were bookkeeping: the pending rows for
``electrical`` and ``record`` had nothing under them any more, and the tool
asks for such rows to be removed.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 223 s
           fail pending/port_buffers: nothing fails under the pending row tile:electrical:port_buffers: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tile:record: remove the row
   SIGNOFF FAIL tile (not signed off): 25 passed; failed: electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, ``func``, SS
     - 3.8 ps
     - 3.8 ps
   * - Hold slack, both modes, FF
     - 7.9 ps
     - 7.6 ps
   * - Clock skew
     - 38.8 ps
     - 39.0 ps
   * - Power in the workload
     - 6.81 mW
     - 6.82 mW
   * - Static IR drop
     - 0.071%
     - 0.064%
   * - Placed cells, cell area
     - 29,835, 4,061 um2
     - 29,827, 4,061 um2

Third whole run: SIGNOFF PASS
-----------------------------

With the two empty pending rows removed, the whole run on the same database
(``build/tile``, 4 cores, about 17 minutes) closed with:

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its power and IR figures are for the 5x5 workload only. The power and IR
drop of continuous shift of random data are not part of this configuration
and stay open in the pending list.

Rebuild in the frozen outline: SIGNOFF PASS
-------------------------------------------

The tile's flow now takes its outline from the configuration
(``TILE_OUTLINE`` = 83.808 x 84.240 um) instead of computing it from the
cell area, and the floorplan check fails on any other die. The tile was
built again from RTL on an empty build folder (``make tile-abstract``, 8
threads, about 60 minutes) and the whole run (``signoff run
signoff/tile.toml --record``, 4 cores, 14 minutes) closed with:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The outline is the one the computation gave before, so the layout is the
same as the tile that the array was last built on (the ``array_open_m6``
rebuild), and so are its figures. The record in ``runs/signoff.csv`` now
holds them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuild
   * - Die
     - 83.808 x 84.240 um (7,060 um2)
   * - Setup slack, ``func``, SS / TT / FF
     - 2.9 / 89.7 / 124.1 ps
   * - Hold slack, both modes, SS / TT / FF
     - 25.3 / 14.6 / 8.6 ps
   * - Clock skew, latency
     - 40.6 ps, 254.2 ps
   * - Power in the workload
     - 6.80 mW
   * - Static IR drop
     - 0.079%
   * - Placed cells, cell area, utilization
     - 29,993, 4,071 um2, 61.2%
   * - Wire length
     - 138,738 um
   * - Starting utilization at the floorplan
     - 57.6%

The project's scripts on the rebuilt tile passed as well:

.. code-block:: text

   hold buffers      2398, 174.8 um2, 4.29% of cell area (limit 8%)
   SLVT cells        9178, 30.60% of cells (limit 35%)
   CELL MIX PASS
   SCAN SHIFT PASS: 4 chains, 1153 shift cycles

The array's ``levels`` check asks that the tile's run be newer than every
design file, so after the strip's RTL changed the whole tile run was made
again (``-j 6``, 14 minutes), without ``--record``:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Run on the RTL with the 128-result output FIFO
----------------------------------------------

The package change that gives the top six scan chains is shared by the
tile, so its whole run was repeated on that RTL (``signoff run
signoff/tile.toml``, 8 cores): ``SIGNOFF PASS tile: 28 passed``, with the
record check passing on all 20 figures.
