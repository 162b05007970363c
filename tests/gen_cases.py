#!/usr/bin/env python3
"""Write the bench vectors in tests/cases: the programs there and the generated ones, run through the reference model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import assembler  # noqa: E402
from assembler import header, packet, start_packet  # noqa: E402
from cgra_model import (CONTEXT_DEPTH, MAX_STAGES, OPCODES, PES, RESET, SIDES, STEP, TILE_PES, InBeat,  # noqa: E402
                        ModelError, Tile, TileInputs, encode_word, entry_pe, exists, lanes_to_data, pe_index,
                        simulate)

NOP, ADD, SUB, XOR, PASS, MAC, MUL = (OPCODES.index(name) for name in ("nop", "add", "sub", "xor", "pass", "mac", "mul"))


class Stream:
    """The input events of one case, with the start that the throughput window is taken from.

    The model sees only beats and resets. Idle cycles ahead of a beat are for the bench
    alone, which holds the input and any reset before that beat for as long.
    """

    def __init__(self):
        self.events = []
        self.main_start = None
        self.idle_before = {}

    def add(self, beats):
        self.events.extend(beats)

    def beats(self):
        return sum(1 for event in self.events if event != RESET)

    def configure(self, program, bounds=None):
        self.add(program.configuration(bounds))

    def loop(self, program, bounds=None):
        self.add(program.loop_packet(bounds))

    def start(self, main=False):
        if main:
            self.main_start = self.beats()
        self.add(start_packet())

    def data(self, rows):
        self.add(InBeat(lanes_to_data(lanes)) for lanes in rows)

    def reset(self):
        self.events.append(RESET)

    def idle(self, cycles):
        if not 0 < cycles < 256:
            raise ValueError(f"{cycles} idle cycles do not fit the bench's eight bits")
        self.idle_before[self.beats()] = cycles


def program(name):
    return assembler.load(CASES / f"{name}.cgra")


def random_rows(rng, count, ranges=None):
    ranges = ranges or [(-32768, 32767)] * 8
    return [[rng.randint(low, high) for low, high in ranges] for _ in range(count)]


def image(rng, width, height):
    return [[rng.randrange(256) for _ in range(width)] for _ in range(height)]


def image_rows(pixels, bands):
    """One beat per column of each band of eight image rows, lane k holding row k of the band."""
    height, width = len(pixels), len(pixels[0])
    rows = []
    for band in range(bands):
        for column in range(width):
            rows.append([pixels[band + lane][column] if band + lane < height else 0 for lane in range(8)])
    return rows


def workload_image(seed, width, bands):
    return image(random.Random(seed), width, bands + 4)


# Cases

def case_workload():
    stream = Stream()
    conv = program("conv5x5")
    width, bands = conv.bounds[0], conv.bounds[1]
    stream.configure(conv)
    stream.start(main=True)
    stream.data(image_rows(workload_image(5, width, bands), bands))
    return stream


def case_after_scan():
    stream = Stream()
    conv = program("conv5x5")
    width, bands = 16, 3
    stream.configure(conv, (width, bands, 1, 1))
    stream.start(main=True)
    stream.data(image_rows(workload_image(9, width, bands), bands))
    return stream


def case_ii3():
    rng = random.Random(3)
    stream = Stream()
    kernel = program("ii3")
    stream.configure(kernel)
    stream.start(main=True)
    stream.data(random_rows(rng, kernel.iterations, [(-200, 200)] * 8))
    return stream


def case_ii4():
    rng = random.Random(4)
    stream = Stream()
    kernel = program("ii4")
    stream.configure(kernel)
    stream.start(main=True)
    stream.data(random_rows(rng, kernel.iterations))
    return stream


def case_partial_and_empty():
    rng = random.Random(6)
    stream = Stream()
    kernel = program("partial")

    # 26 results: three full beats and two lanes
    stream.configure(kernel)
    stream.start(main=True)
    stream.data(random_rows(rng, 13, [(-1000, 1000)] * 8))

    # Empty nest, then two beats that no nest takes
    stream.loop(kernel, (4, 0, 3, 1))
    stream.start()
    stream.data(random_rows(rng, 2))

    # 12, 6 and 8 results
    for bounds in ((4, 2, 1, 1), (2, 2, 1, 1), (4, 1, 1, 1)):
        stream.loop(kernel, bounds)
        stream.start()
        stream.data(random_rows(rng, bounds[0] * bounds[1], [(-1000, 1000)] * 8))

    # A word at or past the stage count never runs, so these nests send their status
    # beats alone, and the last one sends its own result and nothing left from them
    for imm, stage, ii, stages, iterations in ((0xAAAA, 3, 1, 3, 2), (0x1234, 15, 1, 15, 3),
                                               (0x0F0F, 9, 2, 9, 4), (0x5555, 0, 1, 1, 1)):
        word = encode_word(opcode=PASS, src_a=9, imm=imm, out=1, stage=stage)
        stream.add(assembler.context_packet(assembler.context_address(0, 0, 0), [word, 0]))
        stream.add(assembler.loop_packet((iterations, 1, 1, 1), ii, stages, 1, [0] * 12, [0] * 12))
        stream.start()
        stream.data(random_rows(rng, iterations))
    return stream


def case_frames():
    rng = random.Random(7)
    stream = Stream()
    kernel = program("frames")

    # Short frame: six of ten beats, ended by the next loop packet
    stream.configure(kernel)
    stream.start()
    stream.data(random_rows(rng, 6, [(-100, 100)] * 8))

    # Long frame: three beats too many, one of them with tlast set
    stream.loop(kernel, (8, 1, 1, 1))
    stream.start(main=True)
    stream.data(random_rows(rng, 8, [(-100, 100)] * 8))
    extra = random_rows(rng, 3)
    stream.data(extra[:1])
    stream.add([InBeat(lanes_to_data(extra[1]), tlast=1)])
    stream.data(extra[2:])

    # Zero bound, then two beats with no nest
    stream.loop(kernel, (0, 5, 1, 1))
    stream.start()
    stream.data(random_rows(rng, 2))

    # Runaway bounds, ended by configuration
    stream.loop(kernel, (65535, 65535, 65535, 65535))
    stream.start()
    stream.data(random_rows(rng, 12, [(-100, 100)] * 8))

    stream.loop(kernel, (5, 1, 1, 1))
    stream.start()
    stream.data(random_rows(rng, 5, [(-100, 100)] * 8))
    return stream


def case_malformed():
    rng = random.Random(8)
    stream = Stream()
    base = program("malformed")
    patch = program("malformed_patch")
    ranges = [(-3000, 3000)] * 8

    def run():
        stream.loop(base)
        stream.start()
        stream.data(random_rows(rng, base.iterations, ranges))

    def context_words(x, y):
        return [patch.word(x, y, slot) for slot in range(4)]

    def context_address(x, y):
        return assembler.context_address(x, y, 0)

    stream.configure(base)
    stream.start(main=True)
    stream.data(random_rows(rng, base.iterations, ranges))

    # tuser clear on the second payload beat: slots 0 and 1 of PE (0, 1) change
    beats = assembler.context_packet(context_address(0, 1), context_words(0, 1))
    beats[2] = InBeat(beats[2].data, tuser=0, tlast=1)
    stream.add(beats)
    stream.start()
    stream.data(random_rows(rng, 4, ranges))
    run()

    # tlast on the first of two payload beats: nothing is written
    beats = assembler.context_packet(context_address(1, 0), context_words(1, 0))
    stream.add(packet([beat.data for beat in beats[:2]]))
    run()

    # No tlast on the last payload beat: the start packet ends the discard and is
    # refused, and the two data beats behind it are dropped
    beats = assembler.context_packet(context_address(1, 0), context_words(1, 0))
    beats[-1] = InBeat(beats[-1].data, tuser=1, tlast=0)
    stream.add(beats)
    stream.start()
    stream.data(random_rows(rng, 2, ranges))
    run()

    # The same after a loop packet, and after a context packet behind a good loop
    # packet of other bounds
    beats = base.loop_packet((2, 1, 1, 1))
    beats[-1] = InBeat(beats[-1].data, tuser=1, tlast=0)
    stream.add(beats)
    stream.start()
    stream.data(random_rows(rng, 2, ranges))
    stream.add(base.loop_packet((2, 1, 1, 1)))
    beats = assembler.context_packet(context_address(1, 0), context_words(1, 0)[:2])
    beats[-1] = InBeat(beats[-1].data, tuser=1, tlast=0)
    stream.add(beats)
    stream.start()
    stream.data(random_rows(rng, 2, ranges))
    run()

    # Inside a discard every beat goes, whatever its tuser, up to the first with tlast.
    # A start header without tlast, or with tuser clear, is no start packet.
    start = header(3, 1)
    stream.add([InBeat(header(7, 3), tuser=1), InBeat(start), InBeat(0), InBeat(start, tuser=1),
                InBeat(start, tlast=1)])
    stream.data(random_rows(rng, 2, ranges))
    stream.start()
    run()

    # Unknown type, then a refused start
    stream.add(packet([header(7, 1)]))
    stream.start()
    run()

    # Unknown type with a loop packet's length, around a well-formed context packet:
    # all three beats are discarded
    inner = assembler.context_packet(context_address(1, 0), context_words(1, 0)[:2])
    stream.add(packet([header(7, 3)] + [beat.data for beat in inner]))
    stream.start()
    run()

    # Lengths that do not fit the type: loop of four beats, start of two, context of one
    loop = assembler.loop_beats(base.bounds, base.ii, base.stages, base.exit_mask, base.lanes, base.delays)
    stream.add(packet([header(2, 4)] + loop[1:] + [0]))
    stream.add(packet([header(3, 2), 0]))
    stream.add(packet([header(1, 1)]))
    stream.add(assembler.context_packet(context_address(0, 1), context_words(0, 1)))
    run()

    # II one past the context depth, then a refused start
    loop = assembler.loop_beats(base.bounds, CONTEXT_DEPTH + 1, base.stages, base.exit_mask, base.lanes,
                                base.delays)
    stream.add(packet(loop))
    stream.start()
    run()

    # tuser clear on the last beat of a loop packet, then a refused start
    beats = base.loop_packet((2, 1, 1, 1))
    beats[2] = InBeat(beats[2].data, tuser=0, tlast=1)
    stream.add(beats)
    stream.start()
    run()
    return stream


def case_back_to_back():
    rng = random.Random(10)
    stream = Stream()
    relay = program("relay")
    follower = program("partial")

    stream.configure(relay)
    stream.start(main=True)
    stream.data(random_rows(rng, relay.iterations, [(-500, 500)] * 8))

    # Packets of the next run right behind the last data beat
    stream.configure(follower, (5, 1, 1, 1))
    stream.start()
    stream.data(random_rows(rng, 5, [(-500, 500)] * 8))
    return stream


def case_longest():
    rng = random.Random(11)
    stream = Stream()
    kernel = program("longest")

    # One packet over every context address, with a word in the unbuilt slots that
    # would show up in the results if any of them were written
    filler = assembler.encode_word(opcode=13, src_a=9, imm=0x5555, out=1)
    stream.add(kernel.context_packet_whole(filler))
    stream.loop(kernel)
    stream.start(main=True)
    ranges = [(-32768, 32767), (0, 40), (-8, 8), (-32768, 32767),
              (-300, 300), (-32768, 32767), (0, 20), (-32768, 32767)]
    stream.data(random_rows(rng, kernel.iterations, ranges))
    return stream


def case_reset():
    rng = random.Random(12)
    stream = Stream()
    writer = program("rf_write")
    reader = program("rf_read")
    conv = program("conv5x5")

    # Leave values in the register files, then a refused start
    stream.configure(writer)
    stream.start()
    stream.data(random_rows(rng, writer.iterations, [(-1000, 1000)] * 8))
    stream.add(packet([header(9, 1)]))
    stream.start()

    # A start in the first cycle after reset: the refusal is gone, the bounds are kept
    # and every opcode is NOP
    stream.reset()
    stream.start()
    stream.data(random_rows(rng, writer.iterations))

    # The register files kept their contents through the reset
    stream.configure(reader)
    stream.start()
    stream.data(random_rows(rng, reader.iterations, [(-1000, 1000)] * 8))

    # Reset in the middle of a convolution
    stream.configure(conv)
    stream.start(main=True)
    stream.data(image_rows(workload_image(13, 32, 8), 8)[:60])

    # A data beat in the first cycle after reset, then a short run
    stream.reset()
    stream.data(random_rows(rng, 1))
    stream.configure(writer)
    stream.start()
    stream.data(random_rows(rng, writer.iterations, [(-1000, 1000)] * 8))

    # A loop packet that loses its last beat to a reset, or has it refused, changes
    # nothing: after the reset the nest runs with every loop register of the last
    # good packet. The idle cycles let the decoder take the header and beat 1 first.
    adder = exit_adder()
    contexts = [beat for packet_beats in adder.context_packets() for beat in packet_beats]
    other = assembler.loop_packet((2, 1, 1, 1), adder.ii, adder.stages, 0x001, adder.lanes, adder.delays)
    stream.configure(adder)
    stream.start()
    stream.data(random_rows(rng, adder.iterations))

    stream.add(other[:2])
    stream.idle(48)
    stream.reset()
    stream.add(contexts)
    stream.start()
    stream.data(random_rows(rng, adder.iterations))

    stream.add(other[:2] + [InBeat(other[2].data, tuser=0, tlast=1)])
    stream.start()
    stream.reset()
    stream.add(contexts)
    stream.start()
    stream.data(random_rows(rng, adder.iterations))
    return stream


def exit_adder():
    """Every PE on an exit adds an immediate to its entry, so each exit sends one result per iteration."""
    program = assembler.Program("exit_adder")
    program.bounds = (4, 1, 1, 1)
    program.exit_mask = (1 << 12) - 1
    program.lanes = [entry % 8 for entry in range(12)]
    for x, y in PES:
        if x == 0 or y == 0:
            fields = dict(opcode=ADD, src_a=3 if x == 0 else 2, src_b=9, imm=16 * x + y + 1, out=1, stage=0)
            program.fields[(x, y, 0)] = fields
            program.words[(x, y, 0)] = encode_word(**fields)
    assembler.check(program)
    return program


# Full ring
# Every exit writes in every cycle, 12 results per advance, while the bench takes one
# output beat in nine to twelve cycles, so every run ends with the output FIFO nearly
# full. Each pair starts on a drained FIFO. Its short first run leaves a few beats there,
# which sets where the last advances of the second run fall between the beats taken.
# An odd count ends that run on a partial beat.

FULL_RING_PAIRS = ((1, 5), (2, 7), (3, 9), (4, 11), (5, 13), (1, 9), (4, 7), (3, 13), (2, 11), (5, 5))


def case_full_ring():
    rng = random.Random(15)
    stream = Stream()
    adder = exit_adder()
    stream.configure(adder)
    stream.start(main=True)
    stream.data(random_rows(rng, adder.iterations))

    for pair in FULL_RING_PAIRS:
        for position, iterations in enumerate(pair):
            stream.loop(adder, (iterations, 1, 1, 1))
            if position == 0:
                stream.idle(150)
            stream.start()
            stream.data(random_rows(rng, iterations))
    return stream


# Rate
# Each PE of column 0 and row 0 adds an immediate to its entry in slot 0, in stage
# (x + y) mod 4, and sends the sum out, so PE (0, 0) writes exits W0 and S0. Every
# exit is enabled. The bench plays each program with B0 = 120 and then 240, and the
# second run must take 120 intervals longer. Both runs load the whole program, so
# that the four-beat input FIFO holds the same beats when each start is taken.

RATE_BOUNDS = (120, 240)
EDGE_PES = sorted({entry_pe(entry) for entry in range(12)})


def rate_program(ii, writers, slot_writers=None):
    """Each edge PE adds in slot 0 and sends the sum out when it is one of writers.
    With slot_writers ({slot: writers}), every slot 0 to II - 1 holds the ADD, and
    out is set in a slot only for the writers that slot_writers gives it."""
    name = f"rate{ii}" if slot_writers is None else f"rate{ii}_" + "_".join(str(slot) for slot in slot_writers)
    program = assembler.Program(name)
    program.ii, program.stages, program.bounds = ii, 4, (RATE_BOUNDS[0], 1, 1, 1)
    program.exit_mask = (1 << 12) - 1
    for entry in range(12):
        x, y = entry_pe(entry)
        program.lanes[entry] = entry % 8
        program.delays[entry] = (x + y) % 4
    for x, y in EDGE_PES:
        for slot in (range(ii) if slot_writers is not None else (0,)):
            if slot_writers is None:
                opcode, out = ADD if (x, y) in writers else NOP, 1
            else:
                opcode, out = ADD, int((x, y) in slot_writers.get(slot, ()))
            fields = dict(opcode=opcode, src_a=3 if x == 0 else 2, src_b=9, out=out,
                          stage=(x + y) % 4, imm=0x1111 * (x + 1) + 0x0101 * y + slot)
            program.fields[(x, y, slot)] = fields
            program.words[(x, y, slot)] = encode_word(**fields)
    assembler.check(program)
    return program


def case_rate():
    rng = random.Random(14)
    stream = Stream()

    # Twelve results per iteration, which the port's eight per cycle carries from II = 2
    programs = [rate_program(ii, EDGE_PES) for ii in (2, 3, 4, 7)]

    # At II = 1, exits W1 to W5 and S1 to S3 write. PEs (0, 0), (4, 0) and (5, 0) hold
    # a NOP with out set, which writes nothing and so must take no room.
    programs.append(rate_program(1, [pe for pe in EDGE_PES if pe not in ((0, 0), (4, 0), (5, 0))]))

    # Several writes per exit and iteration, so that advances carry twelve results
    # back to back: 24 results at II = 3 in slots 0 and 1 or 0 and 2, 36 at II = 5,
    # 48 at II = 6 and 7, and at II = 7 four advances of twelve and one of eight,
    # 56 results, as many as the port carries in seven cycles.
    every = {slot: EDGE_PES for slot in range(16)}
    eight = [pe for pe in EDGE_PES if pe not in ((1, 0), (2, 0), (3, 0), (4, 0))]
    for ii, slots in ((3, (0, 1)), (3, (0, 2)), (5, (0, 1, 2)), (6, (0, 1, 2, 3)), (7, (0, 1, 2, 3))):
        programs.append(rate_program(ii, None, {slot: every[slot] for slot in slots}))
    programs.append(rate_program(7, None, {**{slot: EDGE_PES for slot in range(4)}, 4: eight}))

    for program in programs:
        for bound in RATE_BOUNDS:
            stream.configure(program, (bound, 1, 1, 1))
            stream.start(main=program.ii == 1 and bound == RATE_BOUNDS[1])
            stream.data(random_rows(rng, bound))
    return stream


# Sweep
# Each PE runs two operations from a rotation through all of them, and folds each
# result into a register with a MAC that adds a neighbor's result. Two chain
# operations per PE then add, subtract or exclusive-or these registers into the
# result of the PE to the east and of the PE to the north, four cycles after those
# wrote it. So every row ends on its W exit, and every column on its S exit, with a
# value that depends on every PE along it.

SWEEP_OPERATIONS = list(range(ADD, PASS + 1)) + [MUL, MAC] * 3 + [MUL]
SWEEP_PROGRAMS = len(SWEEP_OPERATIONS) // 2
CHAIN_OPERATIONS = [ADD, SUB, XOR]


def chain_times(rng):
    """E0 times of each PE's row and column chain operations, as stage * II + slot."""
    while True:
        row_start = [rng.randrange(2 * CONTEXT_DEPTH) for _ in range(6)]
        column_start = [rng.randrange(2 * CONTEXT_DEPTH) for _ in range(6)]
        times = {}
        for x, y in PES:
            row_end = 5 if y < 4 else 3
            column_end = 5 if x < 4 else 3
            times[(x, y)] = (row_start[y] + 4 * (row_end - x), column_start[x] + 4 * (column_end - y))
        if all(row % CONTEXT_DEPTH != column % CONTEXT_DEPTH for row, column in times.values()):
            return times


def sweep_sides(x, y):
    """Sides with a neighbor or an entry. The others read zero."""
    return [side for side, name in enumerate(SIDES)
            if exists(x + STEP[name][0], y + STEP[name][1]) or (name, x) == ("west", 0) or (name, y) == ("south", 0)]


def sweep_source(rng, x, y, stage, opcode):
    # Forward registers are undefined until the run has loaded them, so stage 0 reads
    # none. The multiplier takes data from the mesh or the register file, never a
    # constant.
    sides = sweep_sides(x, y)
    mesh = sides + [4 + side for side in sides] if stage > 0 else sides * 2
    if opcode in (MAC, MUL):
        return rng.choice(mesh + [8])
    if rng.random() < 0.05:
        return rng.randrange(12, 16)
    return rng.choice(mesh + [8, 8, 8, 9, 10, 11, 11])


def sweep_word(rng, pe, opcode, stage, slot, **fields):
    # Half the windows sit high, where the middle bits of a full-range product show
    values = dict(opcode=opcode, src_a=sweep_source(rng, *pe, stage, opcode),
                  src_b=sweep_source(rng, *pe, stage, opcode), ra=rng.randrange(8), rb=rng.randrange(8),
                  rf_we=0, rf_wa=rng.randrange(8), addend=rng.randrange(8), clear=rng.randrange(8),
                  shift=rng.randrange(16) if rng.random() < 0.5 else rng.randrange(12, 16), out=0,
                  stage=stage, pred=0 if rng.random() < 0.65 else rng.randrange(4, 16), imm=rng.getrandbits(16))
    values.update(fields)
    return slot, values


def sweep_program(rng, number, stages):
    program = assembler.Program(f"sweep{number}")
    program.ii, program.stages, program.bounds = CONTEXT_DEPTH, stages, (2, 3, 2, 4)
    program.exit_mask = (1 << 12) - 1
    program.lanes = [rng.randrange(8) for _ in range(12)]
    program.delays = [rng.randrange(4) for _ in range(12)]
    times = chain_times(rng)
    for x, y in PES:
        pe = (x, y)
        row_time, column_time = times[pe]
        row_stage, row_slot = divmod(row_time, CONTEXT_DEPTH)
        column_stage, column_slot = divmod(column_time, CONTEXT_DEPTH)
        free = [slot for slot in range(CONTEXT_DEPTH) if slot not in (row_slot, column_slot)]
        rng.shuffle(free)
        first, first_fold, second, second_fold = rng.sample(range(8), 4)

        # In a long program the four PEs of a tile have work in every stage
        if stages == MAX_STAGES:
            work_stages = [pe_index(x, y) + 4 * step for step in range(4)]
            rng.shuffle(work_stages)
        else:
            work_stages = [rng.randrange(stages) for _ in range(4)]

        # A fold multiplies by 2 ** shift and adds a neighbor's result shifted as far,
        # so its window is the sum of the two. Over the programs every PE shifts a
        # neighbor's result by every amount.
        def fold(stage, slot, register, target, shift):
            return sweep_word(rng, pe, MAC, stage, slot, src_a=8, ra=register, src_b=9, imm=(1 << shift) & 0xFFFF,
                              shift=shift, addend=rng.choice(sweep_sides(x, y)) + 2,
                              clear=0 if rng.random() < 0.7 else rng.randrange(8), rf_we=1, rf_wa=target)

        rotation = 2 * number + 3 * x + 5 * y
        operations = len(SWEEP_OPERATIONS)
        words = [
            sweep_word(rng, pe, SWEEP_OPERATIONS[rotation % operations], work_stages[0], free[0], rf_we=1,
                       rf_wa=first),
            fold(work_stages[1], free[1], first, first_fold, rotation % 16),
            sweep_word(rng, pe, SWEEP_OPERATIONS[(rotation + 1) % operations], work_stages[2], free[2], rf_we=1,
                       rf_wa=second),
            fold(work_stages[3], free[3], second, second_fold, (rotation + 1) % 16),
            sweep_word(rng, pe, rng.choice(CHAIN_OPERATIONS), row_stage, row_slot, src_a=1, src_b=8,
                       rb=first_fold, out=1, pred=0),
            sweep_word(rng, pe, rng.choice(CHAIN_OPERATIONS), column_stage, column_slot, src_a=0, src_b=8,
                       rb=second_fold, out=1, pred=0),
        ]

        # A slot left over runs one more operation, into a register that the others only read
        spare = [register for register in range(8) if register not in (first, first_fold, second, second_fold)]
        for extra, slot in enumerate(free[4:]):
            words.append(sweep_word(rng, pe, SWEEP_OPERATIONS[(rotation + 2 + extra) % operations],
                                    rng.randrange(stages), slot, rf_we=1, rf_wa=rng.choice(spare)))
        for slot, fields in words:
            program.fields[(x, y, slot)] = fields
            program.words[(x, y, slot)] = encode_word(**fields)
    assembler.check(program)
    return program


def sweep_fill(rng, half):
    """Four register file entries of every PE, from the mesh and immediates."""
    program = assembler.Program(f"fill{half}")
    program.ii, program.stages, program.bounds = 4, 1, (2, 1, 1, 1)
    program.lanes = [rng.randrange(8) for _ in range(12)]
    for x, y in PES:
        for slot in range(4):
            fields = dict(opcode=ADD, src_a=rng.choice([2, 3, 9]), src_b=9, rf_we=1, rf_wa=4 * half + slot,
                          imm=rng.getrandbits(16))
            program.fields[(x, y, slot)] = fields
            program.words[(x, y, slot)] = encode_word(**fields)
    return program


def case_sweep():
    rng = random.Random(31)
    stream = Stream()
    for half in range(2):
        fill = sweep_fill(rng, half)
        stream.configure(fill)
        stream.start()
        stream.data(random_rows(rng, fill.iterations))

    for number in range(SWEEP_PROGRAMS):
        program = sweep_program(rng, number, MAX_STAGES if number % 4 == 3 else 6)
        stream.configure(program)

        # Two words of every PE written again with the same values, after the rest
        for x, y in PES:
            slot = 2 * ((number + x + y) % 3)
            stream.add(assembler.context_packet(assembler.context_address(x, y, slot),
                                                [program.word(x, y, slot), program.word(x, y, slot + 1)]))
        stream.start(main=number == 0)
        stream.data(random_rows(rng, program.iterations))

        # Halfway, a reset and a start with the kept bounds, in which nothing runs
        if number == SWEEP_PROGRAMS // 2:
            stream.reset()
            stream.start()
            stream.data(random_rows(rng, program.iterations))
    return stream


# Tile cases
# The tile bench drives cgra_tile alone, edge by edge: controller words shaped like
# the loop controller's, context writes in random order, and random data on every
# mesh input.

# Operand codes of the sides of each PE that face the tile's ports
PORT_SOURCES = {0: (2, 3, 6, 7), 1: (1, 2, 5, 6), 2: (0, 3, 4, 7), 3: (0, 1, 4, 5)}


class TileStream:
    """The tile's inputs for each rising edge of clk."""

    def __init__(self, rng):
        self.rng = rng
        self.edges = []

    def few_bits(self):
        return sum(1 << self.rng.randrange(16) for _ in range(self.rng.randrange(1, 4)))

    def mesh_value(self, base):
        # Many values are a shared one or its complement with a few bits flipped, so
        # that compares see equal and close operands and adds see long carry chains
        rng = self.rng
        kind = rng.randrange(6)
        if kind == 0:
            return rng.getrandbits(16)
        if kind == 1:
            return rng.choice([0, 1, 0x7FFF, 0x8000, 0xFFFF, rng.getrandbits(4), 0x10000 - rng.getrandbits(4)]) & 0xFFFF
        value = base ^ (0xFFFF if kind in (3, 5) else 0)
        if kind >= 4:
            value ^= self.few_bits()
        return value

    def edge(self, rst_n=1, ctrl=None, write=None):
        rng = self.rng

        # Without advance, the other controller fields are free, so they carry noise
        if ctrl is None:
            ctrl = rng.getrandbits(30) & ~0b11
        if write is None:
            cfg_valid, cfg_addr, cfg_data = 0, rng.getrandbits(6), rng.getrandbits(57)
        else:
            cfg_valid, (cfg_addr, cfg_data) = 1, write

        # A link's forward field is often its result field, or the complement, a few
        # bits away, for operations that take both from one link
        base = rng.getrandbits(16)
        mesh = []
        for _ in SIDES:
            side = 0
            for link in range(2):
                result = self.mesh_value(base)
                forward = rng.choice([self.mesh_value(base), result ^ self.few_bits(), result ^ 0xFFFF ^ self.few_bits()])
                side |= (result | rng.getrandbits(1) << 16 | forward << 17 | rng.getrandbits(1) << 33) << (34 * link)
            mesh.append(side)
        self.edges.append(TileInputs(rst_n, ctrl, cfg_valid, cfg_addr, cfg_data, tuple(mesh)))

    def idle(self, count):
        for _ in range(count):
            self.edge()

    def reset(self, cycles):
        for _ in range(cycles):
            self.edge(rst_n=0)

    def write(self, words, idle_between=0.0):
        order = list(words.items())
        self.rng.shuffle(order)
        for (pe, slot), word in order:
            self.edge(write=((pe << 4) | slot, word))
            while self.rng.random() < idle_between:
                self.edge()

    def nest(self, ii, stages, bounds, stall=0.0, cut_at=None):
        """Controller words of one nest up to the end of its drain, or cut after cut_at advancing cycles."""
        rng = self.rng
        iterations = bounds[0] * bounds[1] * bounds[2] * bounds[3]
        cycles = (iterations + stages - 1) * ii + 3
        if cut_at is not None:
            cycles = min(cycles, cut_at)
        for cycle in range(cycles):
            while rng.random() < stall:
                self.edge()
            interval, slot = divmod(cycle, ii)
            stage_valid = sum(1 << stage for stage in range(stages) if 0 <= interval - stage < iterations)
            first = last = 0
            index = min(interval, iterations - 1)
            for level, bound in enumerate(bounds):
                position = index % bound
                index //= bound
                first |= int(position == 0) << level
                last |= int(position == bound - 1) << level
            ctrl = 1 | int(slot == 0) << 1 | slot << 2 | stage_valid << 6 | first << 22 | last << 26
            self.edge(ctrl=ctrl)


def random_context(rng, pe, stages, dense=False):
    """A random context word. A dense one takes the port data in every iteration."""
    if dense:
        opcode = rng.choice([ADD, ADD, ADD, SUB, SUB, SUB, MAC, MUL] + list(range(ADD, MUL + 1)))
        src_a, src_b = (rng.choice(PORT_SOURCES[pe] * 2 + (8, 9)) for _ in range(2))
        if rng.random() < 0.5:
            result = rng.choice(PORT_SOURCES[pe][:2])
            src_a, src_b = rng.sample([result, result + 4], 2)
    else:
        opcode = rng.choice([ADD, ADD, ADD, SUB, SUB, MAC, MAC, MAC, MUL, MUL] + list(range(NOP, PASS + 1)))
        src_a, src_b = (rng.choice([8, 8, 8, 9, 10, 11, 0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3, rng.randrange(12, 16)])
                        for _ in range(2))
    return encode_word(opcode=opcode, src_a=src_a, src_b=src_b, ra=rng.randrange(8), rb=rng.randrange(8),
                       rf_we=int(rng.random() < 0.5), rf_wa=rng.randrange(8), addend=rng.randrange(8),
                       clear=rng.randrange(8), shift=rng.randrange(16), out=int(dense or rng.random() < 0.85),
                       stage=rng.randrange(stages), pred=0 if dense or rng.random() < 0.7 else rng.randrange(4, 16),
                       imm=rng.getrandbits(16))


def fill_context(rng, pe, register):
    return encode_word(opcode=ADD, src_a=rng.choice(PORT_SOURCES[pe] + (9,)), src_b=9,
                       rf_we=1, rf_wa=register, out=1, imm=rng.getrandbits(16))


def tile_random(seed, nests, resets):
    rng = random.Random(seed)
    stream = TileStream(rng)
    stream.reset(3)
    stream.idle(2)

    # Every word is written before the first nest, and the register files are filled
    # from the mesh in two nests of four slots
    for half in range(2):
        words = {(pe, slot): fill_context(rng, pe, 4 * half + slot) for pe in range(TILE_PES) for slot in range(4)}
        if half == 0:
            words.update({(pe, slot): random_context(rng, pe, 4) for pe in range(TILE_PES) for slot in range(4, CONTEXT_DEPTH)})
        stream.write(words)
        stream.idle(2)
        stream.nest(4, 1, (1, 1, 1, 1))

    reset_after = set(rng.sample(range(2, nests - 1), resets))
    for index in range(nests):
        ii = rng.randrange(1, CONTEXT_DEPTH + 1)
        dense = rng.random() < 0.4
        if dense:
            stages, bounds = 1, (rng.randrange(4, 9), rng.randrange(2, 5), 1, 1)
        else:
            stages = rng.randrange(1, 5) if rng.random() < 0.8 else rng.randrange(5, MAX_STAGES + 1)
            bounds = (rng.randrange(1, 5), rng.randrange(1, 4), rng.randrange(1, 3), rng.randrange(1, 3))

        # New words for every slot of the interval, or for a few of the six
        slots = range(ii) if dense or rng.random() < 0.5 else rng.sample(range(CONTEXT_DEPTH), rng.randrange(1, 4))
        words = {(pe, slot): random_context(rng, pe, stages, dense) for pe in range(TILE_PES) for slot in slots}
        if not dense and rng.random() < 0.3:
            words = {key: word for key, word in words.items() if rng.random() < 0.5} or words
        stream.write(words, idle_between=0.2)
        stream.idle(rng.randrange(1, 4))

        # A reset in mid-traffic, then a nest over every slot with every opcode cleared
        if index in reset_after:
            cut = rng.randrange(1, (bounds[0] * bounds[1] * bounds[2] * bounds[3] + stages) * ii)
            stream.nest(ii, stages, bounds, stall=0.2, cut_at=cut)
            stream.reset(rng.randrange(1, 4))
            stream.idle(rng.randrange(0, 3))
            stream.nest(CONTEXT_DEPTH, 4, (2, 2, 1, 1), stall=0.1)
            stream.idle(2)
            words = {(pe, slot): random_context(rng, pe, 4) for pe in range(TILE_PES) for slot in range(CONTEXT_DEPTH)}
            stream.write(words)
            stream.idle(2)
            continue

        stream.nest(ii, stages, bounds, stall=0.0 if dense else rng.choice([0.0, 0.1, 0.3]))
        stream.idle(rng.randrange(0, 3))
    stream.idle(4)
    return stream


TILE_CASE_BUILDERS = {
    "tile_random": lambda: tile_random(seed=1, nests=40, resets=4),
}


CASE_BUILDERS = {
    "tile_random": lambda: tile_random(seed=1, nests=40, resets=4),
}


CASE_BUILDERS = {
    "workload": case_workload,
    "ii3": case_ii3,
    "ii4": case_ii4,
    "partial_and_empty": case_partial_and_empty,
    "frames": case_frames,
    "malformed": case_malformed,
    "back_to_back": case_back_to_back,
    "longest": case_longest,
    "reset": case_reset,
    "rate": case_rate,
    "after_scan": case_after_scan,
    "sweep": case_sweep,
    "full_ring": case_full_ring,
}


# Files

def render(name, stream):
    try:
        model = simulate(stream.events)
    except ModelError as error:
        raise SystemExit(f"{name}: {error}") from None
    marker = "// Generated by tests/gen_cases.py; do not edit"

    # Input beats: idle cycles before this beat, present, reset before this beat, tlast,
    # tuser, tdata
    lines_in = [marker]
    reset_next = 0
    for event in stream.events:
        if event == RESET:
            reset_next = 1
            continue
        idle = stream.idle_before.get(len(lines_in) - 1, 0)
        word = ((idle << 132) | (1 << 131) | (reset_next << 130) | (event.tlast << 129) | (event.tuser << 128)
                | event.data)
        lines_in.append(f"{word:033x}")
        reset_next = 0

    # Output beats: present, first beat after a reset, tlast, tuser, tkeep, tdata
    lines_out = [marker]
    for index, segment in enumerate(model.segments):
        for position, beat in enumerate(segment):
            first = int(index > 0 and position == 0)
            word = ((1 << 147) | (first << 146) | (beat.tlast << 145) | (beat.tuser << 144)
                    | (beat.keep << 128) | beat.data)
            lines_out.append(f"{word:037x}")
        if index > 0 and not segment:
            raise SystemExit(f"{name}: segment {index} after a reset sends nothing to mark")

    if model.segment_cut[-1]:
        raise SystemExit(f"{name}: the stream ends in the middle of a run or packet")

    # Counts, and the kernel window of the main run for the throughput figures
    info = {"beats_in": len(lines_in) - 1, "beats_out": len(lines_out) - 1,
            "runs": len(model.runs), "iterations": sum(run.issued for run in model.runs)}
    main = next(run for run in model.runs if run.start_beat == stream.main_start)
    stages, ii = main.config.stages, main.config.ii
    if main.issued < stages:
        raise SystemExit(f"{name}: the main run has no kernel phase")
    first, last = stages - 1, main.issued - 1
    cycles = main.macs_per_cycle[first * ii:(last + 1) * ii]
    iterations = last - first + 1
    macs = sum(cycles)
    info.update({
        "main_run_start_beat": main.start_beat,
        "main_run_ii": ii,
        "main_run_stages": stages,
        "main_run_iterations": main.issued,
        "macs_per_iteration": macs // iterations if macs % iterations == 0 else f"{macs / iterations:.3f}",
        "window_first_beat": main.data_beats_index[first],
        "window_last_beat": main.data_beats_index[last],
        "window_iterations": iterations,
        "window_macs": macs,
        "segments": len(model.segments),
    })
    # Input and output beat ranges between resets
    out_first = 0
    for index, segment in enumerate(model.segments):
        beats_first, beats_end = model.segment_inputs[index]
        ending = "cut" if model.segment_cut[index] else "complete"
        info[f"segment{index}"] = (f"in {beats_first} {beats_end - 1} out {out_first} "
                                   f"{out_first + len(segment) - 1} {ending}")
        out_first += len(segment)

    lines_info = ["# Generated by tests/gen_cases.py; do not edit"]
    lines_info += [f"{key} {value}" for key, value in info.items()]
    return {f"{name}.in.hex": lines_in, f"{name}.out.hex": lines_out, f"{name}.info": lines_info}


def render_tile(name, stream):
    """Inputs and expected PE links for each edge. A mask bit clear leaves a field unchecked."""
    tile = Tile()
    marker = "// Generated by tests/gen_cases.py; do not edit"
    lines_in, lines_out = [marker], [marker]
    checked = unknown = 0
    for number, inputs in enumerate(stream.edges):
        try:
            links = tile.edge(inputs)
        except ModelError as error:
            raise SystemExit(f"{name}: edge {number}: {error}") from None

        # Inputs: present, rst_n, cfg_valid, cfg_addr, cfg_data, ctrl_in, mesh n, e, s, w
        word = 1
        for value, width in ((inputs.rst_n, 1), (inputs.cfg_valid, 1), (inputs.cfg_addr, 6),
                             (inputs.cfg_data, 57), (inputs.ctrl, 30), *((side, 68) for side in inputs.mesh)):
            word = (word << width) | value
        lines_in.append(f"{word:092x}")

        # Expected: present, a mask nibble per PE, then the four PE links
        mask = data = 0
        for pe, link in enumerate(links):
            fields = ((link.result, 0, 16), (link.result_valid, 16, 1), (link.forward, 17, 16),
                      (link.forward_valid, 33, 1))
            for bit, (value, low, width) in enumerate(fields):
                if value is None:
                    unknown += 1
                    continue
                checked += 1
                mask |= 1 << (4 * pe + bit)
                data |= (int(value) & ((1 << width) - 1)) << (34 * pe + low)
        lines_out.append(f"{(1 << 152) | (mask << 136) | data:039x}")

    lines_info = ["# Generated by tests/gen_cases.py; do not edit",
                  f"edges {len(stream.edges)}", f"fields_checked {checked}", f"fields_unknown {unknown}"]
    return {f"{name}.in.hex": lines_in, f"{name}.out.hex": lines_out, f"{name}.info": lines_info}


def main():
    parser = argparse.ArgumentParser(description="Generate or check the bench vectors.")
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead of writing")
    parser.add_argument("names", nargs="*", help="cases to build, all when empty")
    arguments = parser.parse_args()

    stale = []
    for name in arguments.names or [*CASE_BUILDERS, *TILE_CASE_BUILDERS]:
        if name in TILE_CASE_BUILDERS:
            files = render_tile(name, TILE_CASE_BUILDERS[name]())
        else:
            files = render(name, CASE_BUILDERS[name]())
        for filename, lines in files.items():
            path = CASES / filename
            text = "\n".join(lines) + "\n"
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(filename)
            else:
                path.write_text(text)
    if stale:
        print("out of date: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
