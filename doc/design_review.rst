Aabenraa-CGRA design review
===========================

The plan was reviewed before design work by readers who had no part in it
and saw only the requirements and the plan. Each row below is a fault they
showed with a concrete case, with its severity, what changed in the
specification and the test or run that covers it. R1 to R10 come from the
first review of the plan. R11 to R15 come from a second reading of the plan
against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At II = 1 a MAC whose accumulator clears on the first tap had every
       pipeline register enabled by the predicate read in the current cycle,
       so the clear landed three products early. At II = 3 later registers
       took the enables of other slots' contexts.
     - high
     - Each operation carries its own valid bit, flags and accumulator mode
       from E0 to E3, and each register is enabled by the operation it
       holds.
     - Bench runs ``intervals`` (the ii3 case) and ``workload``, checked
       against the model; the mutant runs
   * - R2
     - With two operands, an accumulator adding only its own product and a
       16-bit result, no 5x5 mapping at II = 1 kept every PE busy.
     - high
     - The multiplier takes the immediate, the addend can be a neighbor's
       result, the result is a saturated window of the accumulator, and the
       mapping is worked out in the specification.
     - Bench run ``workload`` with ``pixels_per_cycle`` and
       ``macs_per_cycle``
   * - R3
     - A row ending in a partial beat sent four garbage lanes, and an empty
       nest sent no ``tlast``.
     - medium
     - ``m_axis_tkeep`` marks the filled lanes, and a status beat closes
       every run.
     - Bench run ``partial_and_empty``
   * - R4
     - A configuration packet waiting behind a nest that still expected data
       deadlocked the input stream (short frame, runaway bound).
     - high
     - A configuration beat at the FIFO head ends such a nest with a
       short-count flag; data with no nest is dropped and counted; a zero
       bound is an empty nest.
     - Bench run ``frames``
   * - R5
     - A packet that lost ``tuser`` on one beat or lost its ``tlast`` was
       written at the wrong addresses and shifted later frames.
     - medium
     - A header gives type and length. Any mismatch discards to the next
       ``tlast`` or well-formed start packet, flags an error and refuses
       starts until a good loop packet.
     - Bench run ``malformed``
   * - R6
     - With ``rst_n`` registered once, ``s_axis_tready`` and
       ``m_axis_tvalid`` stayed high for a cycle after reset was sampled.
     - medium
     - The port handshake registers reset from the pin as well as from the
       reset pipeline, see R15.
     - Bench run ``reset``
   * - R7
     - At II = 4 an exit changed twice per iteration, and a squashed stage
       left the previous pixel to be packed again.
     - medium
     - The context has an output flag, every link has a valid bit set only
       by a valid operation, and the output unit packs valid lanes of the
       enabled exits in a fixed order.
     - Bench run ``intervals`` (the ii4 case)
   * - R8
     - The IR split left the top too little and left out the spread along
       each tile's M6 pins between the top's feeds.
     - medium
     - Tile 0.5% and array 1.9%, M7 straps over the tiles at most 24 um
       apart, bumps fed over their pad area, a static IR run at the
       floorplan.
     - Floorplan IR runs, then ``signoff`` ir at both levels
   * - R9
     - The notch-facing mesh inputs of ``u_tile_r2c1`` and ``u_tile_r1c2``
       could not be tied off, because nothing may be placed in the notch.
     - medium
     - A margin of channel width stays inside the outline along every tile
       edge that faces it, the notch included.
     - ``signoff`` structure at the array and the array floorplan check
   * - R10
     - One context word moves a tile by about 5% in count but 13% in area
       over the allowed depths.
     - low
     - No change. The depth is set once after trial synthesis and the
       outline follows its area.
     - Trial-synthesis record in the run records
   * - R11
     - Under a stall an operation already in flight completed and overwrote
       the result that a waiting neighbor had not yet read, so stalls
       corrupted pixels while runs without stalls passed.
     - high
     - Every PE register is clocked through a clock gate enabled by
       ``advance``, and the entries and exits follow the same bit, so the
       mesh moves in lockstep and results do not depend on stalls.
     - Bench runs ``backpressure`` and every checked run with random stalls
   * - R12
     - A configuration packet that arrived just after the last data beat of
       a nest rewrote contexts that the epilogue still executed.
     - high
     - Every configuration beat waits at the FIFO head until the previous
       nest has drained and queued its status beat.
     - Bench run ``back_to_back``
   * - R13
     - With one 16-bit output per PE, the partial sums of 25 taps left too
       few PEs to forward pixels, so the 5x5 convolution could not be mapped
       at II = 1.
     - high
     - Each PE also drives its operand A register to its neighbors as a
       forward output, with its own valid bit on every mesh link.
     - Bench run ``workload``
   * - R14
     - A start refused after a malformed packet produced no status beat, so
       the DMA writer waited for a ``tlast`` that never came.
     - medium
     - A refused start produces a status beat with zero iterations and the
       refused flag. The dropped-beat count is reported in the next status
       beat and then cleared.
     - Bench run ``malformed``
   * - R15
     - After a one-cycle reset the output register loaded a beat from the
       FIFO before the FIFO itself was reset, and ``s_axis_tready`` could
       rise before the tiles had entered reset.
     - medium
     - The port handshake registers are held in reset while ``rst_n`` or
       either stage of the reset pipeline is low.
     - Bench run ``reset`` with a one-cycle reset in mid-traffic
