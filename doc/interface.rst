Aabenraa-CGRA interface
=======================

This document gives everything that is seen at the ports of ``cgra_array``
and ``cgra_tile``, the formats of the configuration packets and of the status
beat, and what happens wherever two requests meet on one resource. The
microarchitecture behind it is in the specification.

Array ports
-----------

All functional ports are timed on ``clk``. Every output is driven by a
register, and every input but ``m_axis_tready`` is captured in a register
before it reaches any other logic. ``m_axis_tready`` drives the enable of the
output register and the read pointer of the output FIFO in the same cycle,
because a one-beat-per-cycle stream with registered outputs must react to
the ready sampled on the same edge. Its 500 ps input budget leaves about
450 ps for that logic.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - south
     - Synchronous reset, active low, sampled on ``clk``
   * - ``s_axis_tdata``
     - in
     - 128
     - west
     - Input stream data, lane ``k`` in bits ``16k+15:16k``
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - Input stream valid
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - Input stream ready, registered
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - Last beat of a configuration packet
   * - ``s_axis_tuser``
     - in
     - 1
     - west
     - Set on every beat of a configuration packet
   * - ``m_axis_tdata``
     - out
     - 128
     - south
     - Output stream data, lane ``k`` in bits ``16k+15:16k``
   * - ``m_axis_tkeep``
     - out
     - 16
     - south
     - Byte enables, two per lane
   * - ``m_axis_tvalid``
     - out
     - 1
     - south
     - Output stream valid, registered
   * - ``m_axis_tready``
     - in
     - 1
     - south
     - Output stream ready
   * - ``m_axis_tlast``
     - out
     - 1
     - south
     - Set on the status beat only
   * - ``m_axis_tuser``
     - out
     - 1
     - south
     - Set on the status beat only
   * - ``scan_clk``
     - in
     - 1
     - south
     - Shift clock, 200 MHz, never active together with ``clk``
   * - ``test_mode``
     - in
     - 1
     - south
     - Selects ``scan_clk`` at both clock muxes, static within a mode
   * - ``scan_en``
     - in
     - 1
     - south
     - Shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - south
     - One bit per chain
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - south
     - One bit per chain

``SCAN_CHAINS`` is ``8 * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS``. Chain
``4t + c`` is chain ``c`` of tile ``t``, with the tiles numbered in the order
of the table below, and the top's own chains follow the tile chains. The
values of both parameters are given in the specification.

Tiles and processing elements
-----------------------------

Processing element (x, y) sits in column x and row y of the mesh, counted
from the southwest corner. The positions with x >= 4 and y >= 4 are empty.
PE (x, y) lies in tile row y / 2 and tile column x / 2, and has index
``2 * (y % 2) + (x % 2)`` inside its tile.

.. list-table::
   :header-rows: 1

   * - Tile number
     - Instance
     - Shift edge
   * - 0
     - ``u_tile_r0c0``
     - rising
   * - 1
     - ``u_tile_r0c1``
     - falling
   * - 2
     - ``u_tile_r0c2``
     - rising
   * - 3
     - ``u_tile_r1c0``
     - falling
   * - 4
     - ``u_tile_r1c1``
     - rising
   * - 5
     - ``u_tile_r1c2``
     - falling
   * - 6
     - ``u_tile_r2c0``
     - rising
   * - 7
     - ``u_tile_r2c1``
     - falling

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock in ``func``, shift clock in ``shift``
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the strip, registered again at the boundary
   * - ``scan_en``
     - in
     - 1
     - Shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TILE_SCAN_CHAINS``
     - Scan chains, stitched by the flow
   * - ``ctrl_in``
     - in
     - 30
     - Controller word, see below
   * - ``cfg_valid``
     - in
     - 1
     - Context write strobe for this tile
   * - ``cfg_addr``
     - in
     - 6
     - ``{pe[1:0], slot[3:0]}``
   * - ``cfg_data``
     - in
     - 57
     - Context word
   * - ``mesh_n_in``, ``mesh_e_in``, ``mesh_s_in``, ``mesh_w_in``
     - in
     - 68 each
     - Two links from the neighbor on that side
   * - ``mesh_n_out``, ``mesh_e_out``, ``mesh_s_out``, ``mesh_w_out``
     - out
     - 68 each
     - Two links to the neighbor on that side

Each side carries two links. Link 0 is the western link on the north and south
sides and the southern link on the east and west sides. Link ``k`` occupies
bits ``34k+33:34k``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Result data
   * - 16
     - Result valid
   * - 32:17
     - Forward data
   * - 33
     - Forward valid

Mesh outputs are driven straight from PE registers, and mesh inputs go
straight to the operand and addend multiplexers of the PE on that side. The
control and configuration inputs and ``rst_n`` are captured in tile boundary
registers.

Controller word
---------------

``ctrl_in`` describes one cycle of every PE. The PEs act on it exactly three
cycles after the loop controller produces it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``advance``
     - The PE pipelines move in this cycle. When clear, no PE register changes.
   * - 1
     - ``issue``
     - A new initiation interval starts (slot 0 of an advancing cycle). The
       flag history shifts.
   * - 5:2
     - ``slot``
     - Context slot to execute, ``0`` to ``II - 1``
   * - 21:6
     - ``stage_valid``
     - Bit ``s`` set when the iteration now in stage ``s`` exists and ``s``
       is below the configured number of stages
   * - 25:22
     - ``first``
     - Loop ``L`` of the newest iteration is at its first value (``i_L == 0``)
   * - 29:26
     - ``last``
     - Loop ``L`` of the newest iteration is at its last value

Configuration packets
---------------------

A configuration packet is a sequence of beats with ``s_axis_tuser`` set. Its
first beat is the header, and ``s_axis_tlast`` is set on its last beat and on
no other.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Type: 1 context, 2 loop, 3 start
   * - 15:8
     - Length in beats, header included
   * - 24:16
     - Context packets: address of the first context word
   * - other
     - Zero, not checked

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Length
     - Payload
   * - 1 context
     - 2 to 255
     - Each payload beat carries two context words, bits 63:0 for the
       current address and bits 127:64 for the next one. The address is
       ``{tile[2:0], pe[1:0], slot[3:0]}`` and advances by two each beat.
       Bits 63:57 of each word are ignored. A word whose slot is
       ``CONTEXT_DEPTH`` or more is not written.
   * - 2 loop
     - 3
     - Beat 1: bounds ``B0`` (innermost) to ``B3`` in bits 15:0, 31:16,
       47:32 and 63:48, ``II - 1`` in bits 67:64, ``stages - 1`` in bits
       71:68 and the exit mask in bits 83:72 (bit ``e`` enables exit ``e``).
       Beat 2: the lane map, entry ``e`` in bits ``6e+5:6e`` with the
       lane in bits 2:0 and the delay in bits 5:3. Other bits of both
       payload beats are ignored.
   * - 3 start
     - 1
     - None. Starts a nest with the loaded bounds and contexts. After
       power-up or scan shift, a loop packet must precede the first start.

A packet is malformed when ``s_axis_tuser`` is clear on one of its beats,
``s_axis_tlast`` comes early or late against the length, the type is unknown,
the length does not fit the type, or ``II`` is larger than ``CONTEXT_DEPTH``.
The decoder then discards the rest of the packet as given below, writes
nothing more from it, sets the error flags and refuses every start command
until a well-formed loop packet has been taken. Context words of a malformed
context packet that were written before the fault was seen stay written.

The decoder settles the edge cases of a malformed packet as follows.

- A beat with ``s_axis_tuser`` clear inside a packet belongs to the packet
  as its fault. It is not a data beat.
- If the faulty beat has ``s_axis_tlast`` set, the discard ends on that beat.
- Every beat of a discard is discarded whatever its ``s_axis_tuser``, and
  the first beat with ``s_axis_tlast`` set ends it. A well-formed start
  packet (one beat with ``s_axis_tuser`` and ``s_axis_tlast`` set, type 3
  and length 1) also ends the discard, but is taken as a start command. That
  start is refused and produces its status beat, so a packet that lost its
  ``tlast`` never hides the host's next start.
- Beats discarded after a fault are never counted as dropped.
- A payload beat is written only if it is well formed itself, so a lost
  ``tlast`` writes every payload beat but the counted last one, and an early
  ``tlast`` writes nothing from its own beat.
- A loop packet takes effect only on its good last beat. A loop packet cut
  short by a fault or a reset changes no loop register.
- A malformed start packet is no start command and gives no status beat.
- Outside a discard, ``s_axis_tlast`` on a data beat is ignored.
- Context addresses wrap at 512.

Entries and exits
-----------------

The mesh is entered and left at 12 boundary links: the west links of column
0 (``W0`` to ``W5``, PE (0, y)) and the south links of row 0 (``S0`` to
``S5``, PE (x, 0)). Entry ``e`` is numbered ``W0`` = 0 to ``W5`` = 5 and
``S0`` = 6 to ``S5`` = 11, and exits use the same numbering.

The lane map gives each entry a lane of the input beat and a delay of 0 to 7
iterations. During iteration ``k`` the entry presents the lane of data beat
``k - delay`` on both its result and forward fields, with both valid bits
set, or zero with both valid bits clear when that beat does not exist. The
delay lines start empty at the start of each run, and the entries go on
presenting beat ``k - delay`` while the nest drains. The
north and east links that face the edge of the array or the notch are driven
with zero.

In every advancing cycle the output unit takes the result field of each
exit that the exit mask enables and whose result valid bit is set, in exit
order 0 to 11, and appends it to
the output stream. Each group of eight results forms one data beat, lane 0
first, with ``m_axis_tkeep`` all ones. A full data beat may leave before
its run closes. When a run ends, the remaining results
form a last data beat with ``m_axis_tkeep`` set for the filled lanes only, and
the unused lanes are zero.

Status beat
-----------

Every start command produces exactly one status beat, after the last data
beat of its run. A refused start produces a status beat with an iteration
count of zero. The status beat has ``m_axis_tuser`` and ``m_axis_tlast`` set
and ``m_axis_tkeep`` equal to ``16'h00ff``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Iterations issued by the run, modulo 2^32
   * - 47:32
     - Data beats dropped since the previous status beat, saturating at 65535
   * - 48
     - Short count: the nest was ended by a configuration beat
   * - 49
     - A malformed packet was seen since the previous status beat
   * - 50
     - This start was refused
   * - 127:51
     - Zero

The dropped-beat count and bit 49 are cleared once they are reported.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration beat at the head of the input FIFO while a nest still
       expects data
     - The nest stops issuing, drains, and closes with the short-count flag.
       The packet is taken after its status beat is queued.
   * - Configuration beat while a nest no longer expects data but is still
       draining
     - The beat waits at the head of the FIFO until the status beat of that
       nest is queued.
   * - Data beat with no nest expecting data
     - Dropped and counted. A data beat that reaches the FIFO head after a
       start command and before that command's status beat is queued, while
       no iteration needs it (the nest is draining, empty or refused), waits
       there like a configuration beat. It is dropped once the status beat
       is queued, so it is counted in the next status beat. The count does
       not depend on stalls.
   * - Start command while a nest runs
     - Cannot happen: the command is a configuration beat and waits as above.
   * - ``m_axis_tready`` low while results are in flight
     - The controller clears ``advance`` while the output FIFO lacks room
       for the results that the exits can still send (Specification, Loop
       controller). No result is lost.
   * - Input FIFO empty when an iteration needs its beat
     - ``advance`` is cleared until the beat arrives. Results do not depend on
       the stall pattern.
   * - ``rst_n`` low during a transfer
     - A beat on ``s_axis`` handshaken on the first edge that samples
       ``rst_n`` low is discarded. A beat on ``m_axis`` handshaken on that
       edge has been delivered. See the reset section of the specification.
