Aabenraa-CGRA specification
===========================

Aabenraa-CGRA is a loop-pipelined reconfigurable array for an imaging DSP. It
has 32 processing elements (PEs) on a 6x6 mesh without its northeast 2x2
corner, runs at 1.0 GHz at the SS corner of ASAP7 (0.63 V, 100 C), and takes
pixels and configuration in on one 128-bit AXI4-Stream and sends results out
on another. A modulo-scheduled loop body is loaded into the context stores of
the PEs, and a loop controller issues one iteration every initiation interval
(II). The ports, packet formats and status beat are in the interface
document.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``CONTEXT_DEPTH``
     - 7
     - Context words per PE, and so the longest II
   * - ``MAX_STAGES``
     - 16
     - Longest schedule in stages
   * - ``TILE_SCAN_CHAINS``
     - 4
     - Scan chains per tile
   * - ``TOP_SCAN_CHAINS``
     - 5
     - Scan chains of the top's own registers

Processing element
------------------

Each PE has a context store, an operand stage, a one-stage ALU, a two-stage
16x16 signed multiplier, a 32-bit accumulator, an 8-entry by 16-bit register
file and two output registers seen by its neighbors: the result register and
the forward register. Every operation takes the same four pipeline stages,
E0 to E3, so operations issued in different slots never compete for the
result register or the register file.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - E0
     - Read the context word of the current slot. Decide the operation's
       valid bit. Select operands A and B and load the operand registers.
   * - E1
     - ALU on the operand registers. Multiplier partial products reduced to
       carry-save form.
   * - E2
     - Multiplier final add. The addend register samples a neighbor's result
       register when the context selects one.
   * - E3
     - Accumulate, window and saturate. Write the accumulator, the result
       register and the register file.

An operation issued in cycle ``t`` is visible in the result register from
cycle ``t + 4``. A register-file entry that it writes is read from cycle
``t + 4`` on. There is no bypass. The forward register is the operand A
register, so a neighbor reading it in cycle ``t + 1`` sees the operand that
was selected in cycle ``t``. The forward valid bit is the valid bit of the operation whose
operand A sits in the forward register.

The PE reads its context store one cycle ahead, with the slot of the
controller word as the tile registered it, and keeps the word and one-hot
operand selects in its third control stage. E0 and the mesh hop therefore
start from registers. A context write must reach the tile at least one cycle
before the first controller word that uses the word, which the
configuration decoder guarantees because a start command is taken only after
every earlier packet.

Every PE register (operands, pipeline, addend, accumulator, result,
register file and the valid bits that travel with each operation) is clocked
through one clock gate whose enable is the ``advance`` bit of the controller
word. A cycle without ``advance`` changes nothing in any PE, and the entries
and exits of the top follow the same bit, so the whole mesh moves in lockstep
and results never depend on the stall pattern.

Operation valid
~~~~~~~~~~~~~~~

Operand multiplexers and addends use the data fields of the links alone.
The valid bits of the links are read only by the exits, and a result valid
bit lasts exactly one advancing cycle.

In an advancing cycle the operation in E0 is valid when its opcode is not
NOP, ``stage_valid[stage]`` is set, and its predicate holds for the loop flags
of its own iteration. The valid bit, the flags that the operation needs and
its context fields travel with it to E3. The accumulator, the result register
and the register file are written only by a valid operation in E3, and the
accumulator only by MAC.

Context word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``opcode``
     - See the operation table
   * - 7:4
     - ``src_a``
     - Operand A source
   * - 11:8
     - ``src_b``
     - Operand B source
   * - 14:12
     - ``ra``
     - Register file read address for operand A
   * - 17:15
     - ``rb``
     - Register file read address for operand B
   * - 18
     - ``rf_we``
     - Write the operation's result to the register file
   * - 21:19
     - ``rf_wa``
     - Register file write address
   * - 24:22
     - ``addend``
     - Accumulator addend: 0 zero, 1 own accumulator, 2 north result, 3 east
       result, 4 south result, 5 west result, 6 and 7 zero
   * - 27:25
     - ``clear``
     - 0 never, 1 to 4 use zero as the addend when ``first[clear-1]`` of the
       operation's iteration is set, 5 to 7 never
   * - 31:28
     - ``shift``
     - Window position of a MAC or MUL result, of a neighbor's addend and of
       operand source 11, all from this word. ALU results ignore it.
   * - 32
     - ``out``
     - Write the result register and set its valid bit
   * - 36:33
     - ``stage``
     - Schedule stage of the operation
   * - 40:37
     - ``pred``
     - Bits 38:37 give the loop level ``L``, bits 40:39 the mode: 0 always,
       1 when ``first[L]``, 2 when ``last[L]``, 3 when not ``last[L]``
   * - 56:41
     - ``imm``
     - Immediate operand

.. list-table:: Operand sources
   :header-rows: 1

   * - Code
     - Source
   * - 0 to 3
     - Result register of the north, east, south or west neighbor
   * - 4 to 7
     - Forward register of the north, east, south or west neighbor
   * - 8
     - Register file, read port A at ``ra`` for operand A and port B at
       ``rb`` for operand B
   * - 9
     - ``imm``
   * - 10
     - Own result register
   * - 11
     - Own accumulator window, ``sat16(acc >>> shift)``
   * - 12 to 15
     - Zero

.. list-table:: Operations
   :header-rows: 1

   * - Code
     - Name
     - Result
   * - 0
     - NOP
     - No operation. It is never valid, but it loads the operand registers
       like any other word.
   * - 1
     - ADD
     - ``A + B``, 16 bits, wrapping
   * - 2
     - SUB
     - ``A - B``, 16 bits, wrapping
   * - 3
     - AND
     - ``A & B``
   * - 4
     - OR
     - ``A | B``
   * - 5
     - XOR
     - ``A ^ B``
   * - 6
     - SHL
     - ``A << B[3:0]``
   * - 7
     - SHR
     - ``A >> B[3:0]``, logical
   * - 8
     - SRA
     - ``A >>> B[3:0]``, arithmetic
   * - 9
     - MIN
     - Signed minimum
   * - 10
     - MAX
     - Signed maximum
   * - 11
     - LT
     - 1 when ``A < B`` (signed), else 0
   * - 12
     - EQ
     - 1 when ``A == B``, else 0
   * - 13
     - PASS
     - ``A``
   * - 14
     - MAC
     - ``sum = A * B + addend``; the accumulator takes ``sum`` and the result
       is ``sat16(sum >>> shift)``
   * - 15
     - MUL
     - ``sum = A * B``; the result is ``sat16(sum >>> shift)`` and the
       accumulator is not written

``A * B`` is the signed 32-bit product. The addend of a MAC is zero, the
accumulator as it stands when the operation is in E3, or a neighbor's
result sampled in E2, sign-extended to 32 bits and shifted left by
``shift``. ``sat16`` clamps to -32768 and 32767. The 32-bit sum wraps.

Reset
-----

``rst_n`` is synchronous and active low, and may be low for a single edge.
It is registered once in the strip (``rst_strip``) and once more at each tile
boundary. The strip keeps a copy of the tile boundary stage
(``rst_tiles``). A reset clears every valid bit, the controller and decoder
state, the FIFOs, the accumulators, the result registers, the error flags and
counters, the refusal of starts, and the opcode field of every context
word, which becomes NOP. The register files, the other context fields and the
whole loop configuration (bounds, II, stages, exit mask and lane map) keep
their contents. The operand registers, and so the forward outputs, are
undefined at the start of every run, and a program must not let a valid
operation read a forward register before the run has loaded it.

The port handshake registers (``s_axis_tready``, the skid buffer valid and
``m_axis_tvalid``) are held in reset while ``rst_n``, ``rst_strip`` or
``rst_tiles`` is low, so a one-cycle reset holds them for three edges. No
beat leaves from before a reset, and no beat is accepted while any logic
behind the input port is in reset. What becomes of a beat handshaken on the
first edge that samples ``rst_n`` low is given in the interface, under Where
requests meet. ``s_axis_tready`` can rise at the earliest on the edge after
``rst_tiles`` rises.

Functional operation after scan shift starts with a reset.

Loop controller
---------------

A nest has four loops with 16-bit bounds ``B0`` (innermost) to ``B3``, and
``B0 * B1 * B2 * B3`` iterations. A zero bound gives an empty nest, which
issues nothing and closes at once with its status beat. The controller keeps
the counters ``i0`` to ``i3`` of the newest iteration and precomputed
last-value flags, so that moving to the next iteration is one increment and
one select per counter, in one cycle.

Time is counted in advancing cycles. The nest issues iteration ``k`` at
advancing cycle ``k * II``. In an advancing cycle ``c`` the slot is
``c mod II``, and the operation of stage ``s`` belongs to iteration
``floor(c / II) - s``. ``stage_valid[s]`` is set when that iteration exists
(from 0 to the number of iterations issued, less one) and ``s`` is below the
configured number of stages. The phases follow
from this: in the prologue the later stages are still empty, in the kernel
all stages are busy, and in the epilogue no new iteration is issued while
the last ones finish. Outer loops move on without draining, because the
flattened iteration stream never pauses between them.

``first[L]`` and ``last[L]`` are ``i_L == 0`` and ``i_L == B_L - 1`` of the
newest iteration. Each tile keeps a history of these flags, shifted on each
``issue``, so the operation of stage ``s`` reads the flags of its own
iteration. The PE predicate squashes the stages whose condition fails.

``advance`` is set when the nest is running or draining, the data beat is
at the head of the input FIFO whenever an iteration is due, and the output
FIFO has room for every result that can still arrive. An iteration takes
exactly one data beat, which is popped in the cycle that issues it and
follows the controller word to the entries.

The output unit keeps the room of its 128-result FIFO (sixteen beats) as a
credit. The exits of an advancing cycle carry the results of the operations
of the advancing cycle four before it, so each advance reserves one result
for every enabled exit whose PE has ``out`` set and an opcode other than NOP
in that cycle's slot, and the part that the exits leave unused comes back
once they are sampled. The unit learns these bits from the configuration bus
as the decoder writes the context words. Because an advance is reserved a
cycle after the controller decides it, the decision also needs room for the
advance before it. A result's credit comes back when its beat leaves the
FIFO, about six cycles after its advance at the port's full rate. With this
credit the nest keeps one iteration per II, at every II from 1 to 7, for
every program whose results per iteration fit in ``8 * II``, as long as the
output port is never stalled. The FIFO is sized by reasoning for the worst
such program, 56 results in five consecutive advances at II = 7, which
holds about 90 results of credit at its peak; the bench's
``rate`` run measures it for twelve exits writing once per iteration at II
= 2, 3, 4 and 7, eight exits at II = 1, and several writes per exit and
iteration (24 results at II = 3, 36 at II = 5, 48 at II = 6 and 7, and 56 at
II = 7).

After the last iteration is issued, the controller keeps advancing with
empty stages until every operation has passed E3 and every exit has been
taken. The output unit then closes the run with a last partial data beat, if
any results are left over, and the status beat.

Control distribution
--------------------

The controller word is registered in the strip, again at each tile boundary,
and once more in each PE (the flag history in the tile counts as this third
register). Every PE therefore acts on the word three cycles after the
controller, in the same cycle. The strip keeps a copy of the same three-stage
pipeline to time the entries and the exits. The entries present iteration
``k``'s data during the interval in which the PEs execute slot 0 to
``II - 1`` of iteration ``k``'s stage 0, and the exits are sampled in each
advancing cycle.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - Case analysis
   * - ``func``
     - ``clk``
     - 1.0 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``scan_clk``
     - 5.0 ns
     - ``test_mode`` = 1, ``scan_en`` = 1

Two clock muxes select ``clk`` or ``scan_clk`` with ``test_mode``. The rise
group (the top, ``u_tile_r0c0``, ``u_tile_r0c2``, ``u_tile_r1c1`` and
``u_tile_r2c0``) gets ``scan_clk`` as it is, and the fall group
(``u_tile_r0c1``, ``u_tile_r1c0``, ``u_tile_r1c2`` and ``u_tile_r2c1``) gets
it inverted, so neighboring tiles never shift on the same edge. Test mode is
entered and left with both clocks stopped.

RTL freeze
----------

The RTL is frozen at commit 0e0835c, whose last change gave every entry line
of the input stream its own clock gate. From freeze on, an RTL change needs a
reason from a sign-off report, a row of the design review or a failing test,
and the coverage of the benches is part of the test command (90% of lines
and branches at each level). The frozen outlines follow from the tile's 58%
starting utilization, as derived under Floorplan below. The top's own
cells grew after freeze, past the 3,700 um2 that the strip was sized for;
the array keeps the frozen outline, and the side margins beside the tiles
hold rows for the top's cells as well as the strip (Floorplan, Array).

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Tile (``cgra_tile``)
     - 83.808 um
     - 84.240 um
     - 7,060 um2
   * - Array bounding box (``cgra_array``)
     - 291.168 um
     - 302.400 um
     - 88,049 um2
   * - Array outline, bounding box less the notch
     -
     -
     - 79,342 um2

Floorplan
---------

Tile
~~~~

The tile's outline is fixed by its cell area at the starting utilization of
58%. At the floorplan, with every flip-flop already a scan flip-flop, the
tile at ``CONTEXT_DEPTH`` = 7 has 3,859 um2 of cells, so its core is
3,859 / 0.58 = 6,654 um2. We make it square on the placement grid (a width
that is a multiple of 0.432 um and a height that is a multiple of 2.16 um,
so that rows and tracks line up from tile to tile), which gives a core of
81.648 x 82.080 um, and add 1.08 um on each side for the boundary cells. The
tile is 83.808 x 84.240 um.

Control, configuration, reset, scan and clock pins are on the tile's south
edge, with the clock pin at the middle. The mesh pins of each side face the
matching pins of the neighbor across the channel, so a mesh hop is a
straight wire. Signals route on M1 to M6. The tile's grid has rails on M1
and M2 and straps on M5 and M6, and its power pins are the M6 straps.
The tile's abstract for the array blocks M1 to M5 over the whole tile and
gives its own M6 shapes, so that the array can run horizontal wires over
the tiles on the M6 tracks that the tile leaves free.

Array
~~~~~

The array is the bounding box of a 3x3 grid of tile sites and the strip,
with the northeast site removed. The channel between tiles is the largest
gap up to 10 um that keeps the tile pitch on the placement grid: 9.936 um
between columns and 8.640 um between rows. A margin of the same width stays
inside the outline along every tile edge that faces the outline, the notch
faces included, so the top can drive the tied-off mesh inputs there.

The strip holds the top's own cells, 23.76 um high, the height fixed at
RTL freeze. Its units lie from west to east in the order of the data flow:
stream input, configuration decoder and loop controller, stream output. The
clock muxes sit at the middle beside ``clk`` and ``scan_clk``. The west and
east margins beside the tiles have rows too, so that logic serving a tile's
outward edge, such as the input stream's entry lines beside the west
column's entry pins, can sit next to it rather than in the strip. The
vertical channels between tile columns have no rows and carry only wires.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value
   * - Tile pitch
     - tile plus channel, horizontal and vertical
     - 93.744 x 92.880 um
   * - Bounding box width
     - two margins, three tiles, two channels
     - 291.168 um
   * - Bounding box height
     - strip, three tiles, two channels, north margin
     - 302.400 um
   * - Notch
     - the northeast tile site and the channels beyond it
     - 93.744 x 92.880 um
   * - Outline area
     - bounding box less the notch
     - 79,342 um2

The input stream pins are on the west edge beside the strip and the bottom
tile row, and the output stream, scan, clock, reset and test pins are on the
south edge. No pin is on the north and east edges or on the notch edges, and
no cell, wire or strap of ours is inside the notch on any layer.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static IR drop limit is 3% per rail at 1.25 times the power of each
workload. The drop is linear in current, so at the workload's own power the
limit is 3% / 1.25 = 2.4%. The drops of the two levels add, so the tile gets
0.5% from its M6 pins and the array gets 1.9% from the bumps to the tile
pins and the strip's cells. The array's grid has M7 straps at most 24 um
apart over the tiles, which keeps the spread along each tile's M6 pins small,
and M8 and M9 straps fed from bumps on a 50 um grid outside the notch, with
VDD and VSS alternating, so each rail has one bump per 5,000 um2. Sign-off
feeds each bump over its pad area. The M8 and M9 straps are 1.6 um wide;
the routed array has two of each net in every 12.5 um, a VDD/VSS pair from
the floorplan's grid and a twin of each added by the grid ECO on the routed
database, since with one pair the VSS drop at the strip's west end, the
point farthest from a VSS bump, was 2.40%.

Budgets
-------

Port budgets are counted from the mean clock arrival at the registers, and
every path that leaves or enters a port is timed against them.

.. list-table:: Array ports
   :header-rows: 1

   * - Ports
     - Mode
     - Outside delay
     - Reason
   * - ``s_axis_*``
     - ``func``
     - 450 ps, both directions
     - Line buffers beside the west edge
   * - ``m_axis_*``
     - ``func``
     - 500 ps, both directions
     - DMA writer, farther off
   * - ``rst_n``
     - both
     - 500 ps
     - Chip reset logic, no nearer than the DMA writer
   * - ``scan_*``
     - ``shift``
     - 2.5 ns
     - Test controller, half the shift period

The tile's own budgets come from the array's plan of a mesh hop. A mesh
output is driven straight from a PE register and must leave the tile within
250 ps of the clock. With 40 ps of channel and 50 ps of skew between
neighbors a mesh input could arrive at 340 ps, and it is budgeted at 550 ps,
which leaves 420 ps inside the capturing tile for the operand and addend
selects. The controller word, the configuration bus and the reset come from
strip registers up to 250 um away and are budgeted at 390 ps. In ``shift``
every tile port is budgeted at half the 5 ns period.

.. list-table:: Tile ports
   :header-rows: 1

   * - Ports
     - Mode
     - Outside delay
   * - ``mesh_*_in``
     - ``func``
     - 550 ps
   * - ``mesh_*_out``
     - ``func``
     - 750 ps
   * - ``ctrl_in``, ``cfg_*``, ``rst_n``
     - ``func``
     - 390 ps
   * - every port
     - ``shift``
     - 2.5 ns

Setup is checked at SS with 30 ps of uncertainty and hold at SS and FF with
8 ps, with 5% derates early and late on cells and nets, in both modes.
Core-clock skew is at most 100 ps over every register of every tile and of
the top, measured on the flat design.

Scan
----

Every flip-flop is a scan flip-flop (SDFH), swapped in before placement, and
the chains are stitched by placement order after global placement. Each
tile has ``TILE_SCAN_CHAINS`` = 4 chains and the top has
``TOP_SCAN_CHAINS`` = 6. At ``CONTEXT_DEPTH`` = 7 a tile has 3,811
flip-flops, so its chains are 952 or 953 long, and the top's 6,039 flip-flops
give chains of 1,006 or 1,007, within 6% of the tiles'. Each chain starts and
ends at array pins and lies within one level and one edge group, so no chain
needs a lockup latch. The pins of a fall-group chain are timed against the
falling edge of ``scan_clk``, and the test controller must drive and sample
them on that edge.

Reference workload
------------------

The reference workload is a 5x5 convolution at II = 1. The line buffers send
one image column of eight rows per beat, lane ``k`` holding row ``k`` of the
band, and the array returns one output pixel per beat. Kernel rows 0 to 4 use
lanes 0 to 4. Each kernel row runs on a chain of five MAC PEs, and four more
MAC PEs add the five chain results into the output pixel, which leaves on
exit ``S3``. The program is ``tests/cases/conv5x5.cgra`` and the bench run
is ``workload``.

Mapping
~~~~~~~

Every PE executes one MAC in slot 0 of every cycle. In a chain the pixel
moves from PE to PE through the forward registers, one cycle per hop, and
the partial sum moves through the result registers and is taken as the
addend in E2, two cycles per hop. Tap ``q`` of a chain therefore multiplies
pixel column ``n0 + q`` when the pixel columns ``n0`` to ``n0 + 4`` have
reached it. A merge is a MAC with operand A taken from a chain end's result
register, operand B the immediate 1 and the addend from the previous merge.

The grid shows each PE's role as seen from above (north at the top), with
its stage in brackets. ``a0`` to ``a4`` are the taps of chain a, ``m1`` to
``m4`` the merges, and ``x`` the three PEs that are left over. The
empty cells are the notch.

.. list-table::
   :header-rows: 1

   * -
     - x = 0
     - x = 1
     - x = 2
     - x = 3
     - x = 4
     - x = 5
   * - y = 5
     - d0 (0)
     - d1 (1)
     - d2 (2)
     - d3 (3)
     -
     -
   * - y = 4
     - c0 (0)
     - c1 (1)
     - c2 (2)
     - d4 (4)
     -
     -
   * - y = 3
     - b0 (0)
     - b1 (2)
     - c3 (4)
     - m1 (8)
     - e4 (6)
     - e3 (4)
   * - y = 2
     - a0 (2)
     - b2 (4)
     - c4 (6)
     - m2 (10)
     - x (2)
     - e2 (2)
   * - y = 1
     - a1 (4)
     - b3 (6)
     - b4 (8)
     - m3 (12)
     - x (1)
     - e1 (1)
   * - y = 0
     - a2 (6)
     - a3 (8)
     - a4 (10)
     - m4 (14)
     - x (0)
     - e0 (0)

.. list-table:: Chains
   :header-rows: 1

   * - Chain
     - Kernel row and lane
     - Entry
     - Delay
     - PEs in pixel order
     - Result taken by
   * - a
     - 0
     - ``W2``
     - 6
     - (0,2) (0,1) (0,0) (1,0) (2,0)
     - m4, operand A from the west
   * - b
     - 1
     - ``W3``
     - 4
     - (0,3) (1,3) (1,2) (1,1) (2,1)
     - m3, operand A from the west
   * - c
     - 2
     - ``W4``
     - 2
     - (0,4) (1,4) (2,4) (2,3) (2,2)
     - m2, operand A from the west
   * - d
     - 3
     - ``W5``
     - 0
     - (0,5) (1,5) (2,5) (3,5) (3,4)
     - m1, operand A from the north
   * - e
     - 4
     - ``S5``
     - 2
     - (5,0) (5,1) (5,2) (5,3) (4,3)
     - m1, addend from the east

The merges run from m1 at (3,3) down column 3 to m4 at (3,0), each taking
the previous one's result from the north as its addend. The PEs at (4,0),
(4,1) and (4,2) take lane 5 from entry ``S4`` and pass it north through
their forward registers. They accumulate into their own accumulators with
``out`` clear, so nothing reads them. Only exit ``S3`` is enabled, and every
shift is 0.

Timing
~~~~~~

We count cycles from the first cycle of the run, so iteration ``k`` is
issued in cycle ``k`` and an entry with delay ``d`` presents beat ``k - d``
in cycle ``k``. Write ``x[n]`` for the lane of beat ``n``, zero for
``n < 0``. A head reads its entry, so tap ``q`` of a chain with delay ``d``
multiplies ``x[t - q - d]`` in cycle ``t``. A MAC in cycle ``t`` samples
its neighbor's result in cycle ``t + 2``, which holds the result of the
neighbor's MAC from cycle ``t - 2``. The chain end in cycle ``t`` therefore
returns

``R(t) = w0 x[t - 8 - d] + w1 x[t - 7 - d] + ... + w4 x[t - 4 - d]``

Operand A of a merge is the result register of a chain end, which holds
that PE's result from four cycles earlier, while the addend from the
previous merge is two cycles old. Working back from m4 in cycle ``t``:

``M4(t) = Ra(t - 4) + Rb(t - 6) + Rc(t - 8) + Rd(t - 10) + Re(t - 8)``

All five terms cover the same columns when ``da = db + 2 = dc + 4 =
dd + 6`` and ``de = dc``, and the smallest choice is ``dd = 0``, which
gives the delays in the chain table. The output of m4 in cycle ``t`` then
covers columns ``t - 18`` to ``t - 14``. With m4 at stage 14 its result for
iteration ``k`` covers columns ``k - 4`` to ``k``, the last of which is the
beat of that iteration.

The path from the head of chain d to m4 is 18 cycles long, longer than
``MAX_STAGES``, so not every MAC can sit at the stage that matches its
cycle exactly. We place each MAC at the stage ``s`` that the offset gives
(``m4`` at 14, chain a at 2 to 10, and so on) and move the ones that come
out below zero up. A MAC may sit up to four stages later than its exact
stage, because the four iterations that it then misses are the first four
outputs of the run, whose columns lie before the first beat and are zero. A
tap ``q`` must also sit at stage ``q`` or later, so that it never reads a
forward register that has not yet been loaded in this run. The stages in
the grid meet both rules, and they run from 0 to 14, so the loop packet
sets 15 stages.

Worked example
~~~~~~~~~~~~~~

Take iteration 36. With the image 32 columns wide, its output is the pixel
in column 0 of output row 1, made from columns 32 to 36 of the stream,
which are columns 0 to 4 of band 1. The table follows chain a and the
merges through the cycles. Chains b to e follow the same pattern, with
chain d taking column 32 in cycle 32.

.. list-table::
   :header-rows: 1

   * - Cycle
     - PE
     - Operand A
     - Addend (sampled in cycle)
   * - 38
     - a0 (0,2)
     - entry ``W2``, beat 32
     - zero
   * - 40
     - a1 (0,1)
     - forward of a0, beat 33
     - a0 from cycle 38 (42)
   * - 42
     - a2 (0,0)
     - forward of a1, beat 34
     - a1 from cycle 40 (44)
   * - 44
     - a3 (1,0)
     - forward of a2, beat 35
     - a2 from cycle 42 (46)
   * - 46
     - a4 (2,0)
     - forward of a3, beat 36
     - a3 from cycle 44 (48)
   * - 44
     - m1 (3,3)
     - chain d end from cycle 40
     - chain e end from cycle 42 (46)
   * - 46
     - m2 (3,2)
     - chain c end from cycle 42
     - m1 from cycle 44 (48)
   * - 48
     - m3 (3,1)
     - chain b end from cycle 44
     - m2 from cycle 46 (50)
   * - 50
     - m4 (3,0)
     - chain a end from cycle 46
     - m3 from cycle 48 (52)

The forward register of a0 in cycle 40 holds what a0 loaded in cycle 39,
which is beat 33, because the entry has moved on by one beat. The result of
m4 from cycle 50 is in its result register in cycle 54, where exit ``S3``
takes it.

In the first cycles of the run the stages fill one by one, so m4 first
executes in cycle 14 and the first output leaves in cycle 18. After the last
beat (cycle 255 for 256 iterations) the entries keep presenting the delayed
beats, and the forward registers keep loading, so the last pixels of chain
a still arrive while the nest drains. The last m4 operation is in cycle 269
and the run's last advancing cycle is 273.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Input pixels per cycle in the kernel
     - 8 (one beat per cycle)
   * - MACs per cycle in the kernel
     - 32
   * - MACs per cycle that reach an output pixel
     - 29 (25 taps and 4 merges)
   * - MACs per cycle that feed no output
     - 3 (lane 5)
   * - Output pixels per cycle
     - 1, of which the first four of each band straddle two bands

So 25 of the 32 products are taps of an output pixel and 4 more are the
merges, which multiply by 1. The first four outputs of each band take the
last columns of the previous band (zero for the first band), and the
receiver drops them. Output row ``r``, column ``c`` is output
``32 r + c + 4`` of the run.

Bench run
~~~~~~~~~

The ``workload`` run convolves a 12-row by 32-column image of random pixels
from 0 to 255 (bounds ``B0`` = 32 and ``B1`` = 8, 256 iterations). Lanes
beyond the last image row carry zero. The weights are in the program, and
the sum of their magnitudes times 255 stays below 32767, so no partial sum
saturates and every output pixel equals the direct 2D correlation of the
image. The model's own test checks exactly that, and the bench checks every
beat against the vectors. The kernel window for the throughput figures is
iterations 14 to 255, which covers more than seven output rows.

The first four outputs of a run also read result registers that the run has
not yet written. After a reset these are zero, so the first four outputs
are the zero-padded sums. After another run they carry that run's last
partial sums, which the model tracks exactly. The ``after_scan`` run repeats
the mapping on a 16-column image right after the reset that follows a scan
shift.
