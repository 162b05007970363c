Flat timing and flat clock skew: the tile alone
===============================================

``scripts/flat_sta.py`` times a level flat in OpenSTA from its final
netlist and SPEF, one session for each mode and corner, and compares the
result with that level's own sign-off run. At the array it reads the top's
netlist and SPEF and every tile copy's (``read_spef -path``); the array has
no final netlist yet, so these runs are of the rebuilt tile alone
(``--level tile``, 2 threads), against its whole sign-off run of the same
build (SIGNOFF PASS, see ``array_route``).

Flat timing (``flat_sta.py timing --level tile``, about 4 minutes):

.. code-block:: text

   | Mode | Corner | Check | Level | Alone | Flat | Flat - alone |
   | func | slow | setup | tile | 2.9 | 2.9 | +0.0 |
   | func | slow | hold | tile | 25.3 | 25.3 | -0.0 |
   | func | fast | setup | tile | 124.1 | 124.1 | -0.0 |
   | func | fast | hold | tile | 8.6 | 8.6 | +0.0 |
   | func | typical | setup | tile | 89.7 | 89.7 | +0.0 |
   | func | typical | hold | tile | 14.6 | 14.6 | -0.0 |
   | shift | slow | setup | tile | 2052.9 | 2052.9 | +0.0 |
   | shift | slow | hold | tile | 25.3 | 25.3 | -0.0 |
   | shift | fast | setup | tile | 2243.6 | 2243.6 | -0.0 |
   | shift | fast | hold | tile | 8.6 | 8.6 | +0.0 |
   | shift | typical | setup | tile | 2177.0 | 2177.0 | +0.0 |
   | shift | typical | hold | tile | 14.6 | 14.6 | -0.0 |
   FLAT TIMING PASS

Every net was annotated and all 3,811 registers had a clock arrival in each
session. The first run of this build compared the tile's sign-off slack with
its internal paths only (setup +42.2 ps against sign-off's +2.9 ps, whose
worst path starts at ``mesh_s_in[10]``); the script now compares a tile
timed alone with all its paths.

The same run with a SPEF cut after its 50th net fails, as it must:

.. code-block:: text

   FLAT TIMING FAIL: func/slow: 30019 unannotated and 0 partly annotated nets (cfg_addr[0] cfg_addr[1] ...)

Flat clock skew (``flat_sta.py skew --level tile``), core clock over every
register, against the tile sign-off's ``clock_skew_ns`` of 40.6 ps:

.. code-block:: text

   | Corner | Registers | Earliest | Latest | Skew | Late skew |
   | slow    | 3811 | 239.7 | 280.3 | 40.6 | 42.2 |
   | fast    | 3811 | 135.0 | 158.4 | 23.4 | 24.5 |
   | typical | 3811 | 172.8 | 201.9 | 29.0 | 30.3 |
   CLOCK SKEW PASS
