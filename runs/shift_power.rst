Power and IR drop in scan shift
===============================

The second workload of the IR drop limit is continuous shift of random data.
It is the top testbench's ``shift`` run: with ``clk`` stopped and
``test_mode`` and ``scan_en`` high, ``scan_clk`` runs for 600 cycles at its
fixed 5 ns while a new random bit goes onto every ``scan_in`` pin each cycle.
The run prints the shift window, which is the window that power is counted
over, so the case played after the shift does not count:

.. code-block:: text

   FIGURE shift_start_ns 10.000
   FIGURE shift_end_ns 3007.500

Configuration
-------------

Each level has a second sign-off configuration for this workload, which
includes the main one and sets only the power table: ``mode = "shift"``,
``workload = "test=shift"`` and the window from the two figures
(``signoff/tile_shift.toml`` and ``signoff/array_shift.toml``).
``make signoff-shift-power`` runs ``power`` and ``ir`` of both on the final
databases, each in a folder of its own (``build/signoff/tile-shift`` and
``build/signoff/array-shift``).

The tile's main configuration used to set ``mode = "func"``. An included key
cannot be set again, so the first try failed at once:

.. code-block:: text

   SIGNOFF ERROR: signoff/tile_shift.toml: power.mode is already set, to another value, by an included file

A power file of its own would not have helped, because the shift
configuration includes the main one and so everything that the main one
includes. The main configuration now leaves the mode and the run at the
tool's defaults, which are the first mode (``func``) and the run named
``workload``, as the array's main configuration already did. A ``power,ir``
run of ``signoff/tile.toml`` after the change gave exactly the figures of the
last whole run (6.822 mW, 0.064% on VSS).

In the array, every tile copy counts with the power of the tile's own run,
which is the functional one. The array's shift configuration therefore gives
each copy the tile's shift power (``macro_mw.cgra_tile`` = 6.744 mW), which
must be copied again whenever the tile's shift run changes.

Power needs the clock with the most registers at the SDC's period within 1%.
The bench runs ``scan_clk`` at 5 ns, and both shift SDCs give ``scan_clk``
5 ns. At the tile, that clock reaches the ``clk`` pin through the array's
clock mux (inverted for the fall group, at the same period). The bench's
``+period_ns=1`` sets only ``clk``, which is stopped in the window.

Tile
----

``signoff run signoff/tile_shift.toml --only power,ir --out
build/signoff/tile-shift -j 4`` on the final tile (``build/tile``) took
5 minutes 25 seconds. It needed no other group, since the power check
simulates the final netlist and extracts the parasitics itself.

.. code-block:: text

   PASS  power        3 of 3 items passed, 269 s
           pass annotated: 100 % (at least 95), of 110138 pins
           pass total: 6.744 mW on the run test=shift, mode shift, corner TT
           pass period/clk: the workload test=shift runs clk at 5 ns, and the mode shift signs it off at 5 ns
           note: activity is counted from 10 to 3007.5 ns of the run's 3360
   PASS  ir           2 of 2 items passed, 323 s
           pass drop/VDD: 0.022571 % (at most 0.5), 0.158 mV at g_pe[0].u_pe/place2214 (2.43, 41.31)
           pass drop/VSS: 0.024286 % (at most 0.5), 0.17 mV at clkbuf_2_0__f_g_pe[3].u_pe/u_context/g_word[3].field_clk (45.684, 46.44)

.. list-table:: Tile power (``u_tile_r1c1``, TT) and drop
   :header-rows: 1

   * - Figure
     - Workload (``tile_signoff``)
     - Shift
   * - Total power
     - 6.822 mW
     - 6.744 mW
   * - Internal, switching, leakage
     - 4.545, 2.139, 0.138 mW
     - 3.940, 2.707, 0.097 mW
   * - Clock, sequential, combinational
     - 2.384, 2.423, 2.015 mW
     - 1.094, 2.141, 3.510 mW
   * - Window, energy
     - 440 ns, 3.00 nJ
     - 2,997.5 ns, 20.22 nJ
   * - Energy per clock cycle
     - 6.8 pJ
     - 33.7 pJ
   * - IR drop, VDD
     - 0.054%
     - 0.023%
   * - IR drop, VSS
     - 0.064%
     - 0.024%

A shift cycle costs about five times the energy of a workload cycle, and the
shift clock is five times slower, so the two powers nearly meet. In shift,
``scan_en`` opens every clock gate, and random data flips each flip-flop in
half the cycles. The context store and register file, which are gated and
still in the workload, then switch as often as the datapath, and the random
operands reach the multipliers. Summed over the cells in
``power/instances.tsv``, the four context stores take 0.40 mW against
0.03 mW in the workload, the register files 0.27 against 0.02 mW and the
multipliers 0.95 against 0.44 mW. The clock tree costs less than half as much
at the slower clock. The drop is lower than in the workload because the
current is spread over the whole tile instead of peaking at the clock tree's
delay buffers. At 1.25 times the shift power the tile's drop is 0.030%,
against its share of 0.5% at the workload's own power.

Failing inputs
--------------

Two trial configurations outside the repository, each including
``signoff/tile.toml``, were run to see that the settings bind. A misspelled
window figure stopped the power check, and a functional run in shift mode
failed the period item:

.. code-block:: text

   ERROR power        0 of 1 items passed, 495 s
           error run: power.from_ns must be a time within the run's 3360 ns, or the name of a FIGURE that the run prints
   FAIL  power        2 of 3 items passed, 500 s
           fail period/clk: the workload test=workload runs clk at 1 ns, and the mode shift signs it off at 5 ns; pass the bench that period in power.workload

Array
-----

ARRAY_SECTION

Open
----

OPEN_SECTION
