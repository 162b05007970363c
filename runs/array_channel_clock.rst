Array clock with branches to the channels
=========================================

The array's global route in ``array_open_m6`` read a flat core-clock skew
of 113.6 ps at slow and 104.3 ps at fast (limit 100 ps). That record traced
it to the strip's tree: 78 clock pins of the top (the input stream's entry
lines and slot gates, a few exit and configuration registers) are placed in
the channels between tile rows, so the tree builder put the strip's upper
buffers in the channel between rows 0 and 1, and the router took their
nets round ``u_tile_r0c0``. This run changes the tree and judges the change
at the clock tree and at global route, on that run's placed database.

Change (flow/array/clock.tcl)
-----------------------------

- Before the tree builder runs (``array_clock_detach``), every register and
  clock gate of the top that lies nearer a channel between tile rows than
  the strip's top leaves the clock net, as the tiles' clock pins already
  did: 78 pins, all below the rising-edge mux.
- After the tree (``array_clock_channels``, ahead of the strip's balance),
  they get branches of their own from the strip's root: a buffer at the
  strip's top in the west margin, one in the margin at the middle of each
  channel on the way up, and there a leaf buffer for every 12 pins of each
  30 um of the channel, at their centre. The branch climbs in the margin,
  where the tiles block nothing. The buffers are named without
  ``_trunk_``, so the strip's balance (after the tree and again at global
  route) pads them as it pads the builder's buffers.
- The 28 clock gates among them are no longer reached by the builder, and
  a gate driving its 16 or 17 registers alone gave them a clock slew of
  219 ps at slow after the tree (first attempt; 508 clock pins over 60 ps).
  Each such gate now gets one buffer at its registers' centre.
- With one leaf buffer for a whole 30 um stretch (48 pins), the strip's
  balance moved its registers onto one small pad and 44 of them reached
  96 ps of clock slew (second attempt). Leaf buffers now take at most 12
  pins, and the balance puts such a pad at its registers' centre instead of
  at the first of them (one pad in the strip had driven 5 registers over
  56 um at 63 ps).

Names of pins in the database keep a backslash before each bracket; the
new procedures strip it before ``get_pins``, which otherwise finds nothing
for a list of such names (seen on the first attempt as STA-0363 warnings
and buffers inserted with no loads).

Runs
----

In a copy of the build folder holding the array up to placement from
``array_open_m6`` (same netlist, floorplan and placement), with the tile's
views of that run:

- ``make array-cts BUILD=... ARRAY_CORES=2`` (about 20 minutes),
- ``make array-grt BUILD=... ARRAY_CORES=2`` (about 52 minutes),

both beside the detailed route of the earlier global route at 13 threads.
The figures at the end of each stage, against ``array_open_m6``:

.. code-block:: text

                          this run                 array_open_m6
   clock tree
     setup (SS)           +22.3 ps, TNS 0          -9.3 ps
     hold (FF / SS)       +4.7 / +24.1 ps          +5.0 ps
     flat skew slow/fast  72.1 / 88.5 ps           82.7 / 67.7 ps
     clock buffers        1,513, 235.8 um2         (1,842 at global route)
     clock pins > 60 ps   0 of 4,961 (max 45.1 ps in array_open_m6)
     top's cell area      4,102.1 um2              4,170 um2
   global route
     overflow             0                        0
     setup (SS)           +32.2 ps, TNS 0          +7.7 ps
     hold (FF / SS)       +10.0 / +16.8 ps         +10.0 / +17.8 ps
     flat skew slow/fast  74.7 / 73.0 ps           113.6 / 104.3 ps
     strip registers      646.0 to 685.2 ps (SS)   745.6 to 855.6 ps
     tile registers       629.6 to 704.3 ps (SS)
     hold buffers         157, 15.6 um2            260, 23.8 um2
     clock buffers        1,583, 243.0 um2         1,842, 281.6 um2
     top's cell area      4,196.5 um2              4,375.3 um2
     hold repair after    85 cells, 89 s           131 cells, 105 s
     the last balance

The flat skew is the flow's own measure (``array_clock_skew``: the strip's
registers, and each tile's registers as its clock pin's arrival plus the
least and most insertion delay of its Liberty view), on the global router's
parasitics. At the tree the fast corner's skew grew from 67.7 to 88.5 ps:
the tiles' registers spread from 317.7 to 386.8 ps there, and the strip's
balance against the tiles cannot meet both corners at once. At global route
both corners are under 75 ps.

Clock slew over the top's 4,961 registers and gates (``slew_max_rise`` at
their clock pins, slow corner, by a diagnostic session on each stage's
database): none over 60 ps at the tree on the placement estimate, and none
at global route on the router's parasitics, where the worst is 57.4 ps
(``u_loop_controller`` and ``u_stream_output`` registers in the strip).

Over every input pin on the clock nets (buffers and pads as well), on the
router's parasitics at global route, by a second diagnostic session on
each database:

.. code-block:: text

                        this run                     array_open_m6
   pins                 6,956                        7,292
   over 320 ps          0                            14
   over 60 ps           33                           149
   worst                177.0 ps, a tile trunk's     406.8 ps, clkbuf_leaf_108_clk_rise/A
                        foot buffer                  (and its neighbours, fed by the
                                                     buffers in the channel)

The second column's leaf buffers are the worst pins of sign-off's slew item
on the routed layout of ``array_open_m6`` (``array_signoff_m6``: 461.5 ps
at SS on clkbuf_leaf_108_clk_rise/A).

What this run does not show
---------------------------

The change was not routed in detail. The detailed route, final stage and
sign-off run recorded in ``array_signoff_m6`` were made from
``array_open_m6``'s global route, with the earlier tree, because a route
from this global route would have taken about four more hours. The flow
as committed now builds this tree; its figures after detailed routing and
on sign-off's extraction are not known yet.
