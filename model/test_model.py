"""Checks of the reference model against numpy and hand-worked results."""

import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import assembler  # noqa: E402
import cgra_model  # noqa: E402
import gen_cases  # noqa: E402
from assembler import header, packet, start_packet  # noqa: E402
from cgra_model import (CONTEXT_DEPTH, PES, RESET, InBeat, ModelError, Tile, TileInputs,  # noqa: E402
                        data_to_lanes, encode_word, lanes_to_data, simulate)


# Helpers

def program(text):
    return assembler.assemble(text)


def data_beats(rows):
    return [InBeat(lanes_to_data(row)) for row in rows]


def results_of(model):
    """Data lanes of every data beat, in order, without the padding of partial beats."""
    values = []
    for beat in model.outputs:
        if not beat.tuser:
            lanes = data_to_lanes(beat.data)
            values += lanes[:bin(beat.keep).count("1") // 2]
    return values


def statuses(model):
    fields = []
    for beat in model.outputs:
        if beat.tuser:
            data = beat.data
            fields.append({"iterations": data & 0xFFFFFFFF, "dropped": (data >> 32) & 0xFFFF,
                           "short": (data >> 48) & 1, "malformed": (data >> 49) & 1,
                           "refused": (data >> 50) & 1, "rest": data >> 51})
    return fields


def run_program(source, rows, bounds=None):
    kernel = program(source)
    events = kernel.configuration(bounds) + start_packet() + data_beats(rows)
    return simulate(events)


def correlate(image, kernel):
    height, width = image.shape
    return np.array([[(kernel * image[row:row + 5, column:column + 5]).sum()
                      for column in range(width - 4)] for row in range(height - 4)])


# 5x5 convolution

def check_convolution(case, seed, width, bands):
    conv = assembler.load(ROOT / "tests" / "cases" / "conv5x5.cgra")
    weights = np.array([[conv.symbols[f"w{row}{column}"] for column in range(5)] for row in range(5)])
    pixels = np.array(gen_cases.workload_image(seed, width, bands))
    stream = gen_cases.CASE_BUILDERS[case]()
    model = simulate(stream.events)
    outputs = np.array(results_of(model))
    assert len(outputs) == width * bands

    # Every output is the 25-tap sum over the flattened column stream, zero before it starts
    columns = np.array(gen_cases.image_rows(pixels.tolist(), bands))
    padded = np.vstack([np.zeros((4, 8), dtype=int), columns])
    flat = np.array([sum(weights[row, tap] * padded[index + tap, row] for row in range(5) for tap in range(5))
                     for index in range(len(columns))])
    assert (outputs == flat).all()

    # The last width - 4 outputs of each band are the pixels of one output row
    expected = correlate(pixels[:bands + 4], weights)[:bands]
    assert (outputs.reshape(bands, width)[:, 4:] == expected).all()
    assert np.abs(expected).max() < 32768

    run = model.runs[0]
    kernel_cycles = run.macs_per_cycle[conv.stages - 1:run.issued]
    assert set(kernel_cycles) == {32}
    assert statuses(model) == [{"iterations": width * bands, "dropped": 0, "short": 0,
                                "malformed": 0, "refused": 0, "rest": 0}]
    return model


def test_workload_convolution():
    model = check_convolution("workload", 5, 32, 8)
    conv = assembler.load(ROOT / "tests" / "cases" / "conv5x5.cgra")
    run = model.runs[0]

    # One beat of eight pixels per cycle over a window of at least two rows
    window = run.data_beats_index[conv.stages - 1:]
    assert window[-1] - window[0] + 1 == len(window)
    assert len(window) >= 2 * conv.bounds[0]


def test_after_scan_convolution():
    check_convolution("after_scan", 9, 16, 3)


def test_convolution_weight_budget():
    conv = assembler.load(ROOT / "tests" / "cases" / "conv5x5.cgra")
    weights = [conv.symbols[f"w{row}{column}"] for row in range(5) for column in range(5)]
    assert sum(abs(weight) for weight in weights) * 255 <= 32767


def test_convolution_counts():
    conv = assembler.load(ROOT / "tests" / "cases" / "conv5x5.cgra")
    assert conv.opcode_count("mac") == 32
    with_output = sum(1 for fields in conv.fields.values() if fields["out"])
    assert with_output == 29


# Operations

ALU_CASES = {
    "add": lambda a, b: (a + b).astype(np.int16),
    "sub": lambda a, b: (a - b).astype(np.int16),
    "and": lambda a, b: a & b,
    "or": lambda a, b: a | b,
    "xor": lambda a, b: a ^ b,
    "shl": lambda a, b: (a.astype(np.uint16) << (b & 15).astype(np.uint16)).astype(np.int16),
    "shr": lambda a, b: (a.astype(np.uint16) >> (b & 15).astype(np.uint16)).astype(np.int16),
    "sra": lambda a, b: a >> (b & 15),
    "min": np.minimum,
    "max": np.maximum,
    "lt": lambda a, b: (a < b).astype(np.int16),
    "eq": lambda a, b: (a == b).astype(np.int16),
    "pass": lambda a, b: a,
}


def operand_rows(count, seed):
    rng = random.Random(seed)
    rows = []
    for index in range(count):
        a = rng.randint(-32768, 32767)
        b = a if index % 7 == 0 else rng.randint(-32768, 32767)
        rows.append([a, b, 0, 0, 0, 0, 0, 0])
    return rows


def test_alu_operations():
    rows = operand_rows(40, 21)
    a = np.array([row[0] for row in rows], dtype=np.int16)
    b = np.array([row[1] for row in rows], dtype=np.int16)
    for name, reference in ALU_CASES.items():
        source = f"""
            ii 1
            bounds 40 1 1 1
            exits S0
            entry W0 lane 0
            entry S0 lane 1
            pe 0 0
              0: {name} a=west b=south stage=0 out
        """
        model = run_program(source, rows)
        assert results_of(model) == reference(a, b).astype(int).tolist(), name


def test_multiply_window_and_saturation():
    rows = operand_rows(40, 22)
    a = np.array([row[0] for row in rows], dtype=np.int64)
    b = np.array([row[1] for row in rows], dtype=np.int64)
    for shift in (0, 5, 15):
        source = f"""
            ii 1
            bounds 40 1 1 1
            exits S0
            entry W0 lane 0
            entry S0 lane 1
            pe 0 0
              0: mul a=west b=south shift={shift} stage=0 out
        """
        model = run_program(source, rows)
        expected = np.clip((a * b) >> shift, -32768, 32767)
        assert results_of(model) == expected.tolist()


def test_accumulator_at_ii1():
    # One MAC per cycle on its own accumulator: the add closes in one cycle and wraps at 32 bits
    rows = [[row[0], 0, 0, 0, 0, 0, 0, 0] for row in operand_rows(60, 23)]
    source = """
        ii 1
        bounds 60 1 1 1
        exits S0
        entry W0 lane 0
        pe 0 0
          0: mac a=west b=imm imm=30000 addend=acc shift=12 stage=0 out
    """
    model = run_program(source, rows)
    products = np.array([row[0] * 30000 for row in rows], dtype=np.int64)
    sums = (np.cumsum(products) + 2**31) % 2**32 - 2**31
    assert (np.abs(np.cumsum(products)) >= 2**31).any()
    assert results_of(model) == np.clip(sums >> 12, -32768, 32767).tolist()


def test_neighbor_addend_is_shifted():
    # A neighbor's result enters the sum shifted left by the window position
    rows = [[value, 0, 0, 0, 0, 0, 0, 0] for value in range(-20, 20)]
    source = """
        ii 1
        stages 3
        bounds 40 1 1 1
        exits S1
        entry W0 lane 0
        pe 0 0
          0: pass a=west stage=0 out
        pe 1 0
          0: mac a=zero b=zero addend=west shift=3 stage=2 out
    """
    model = run_program(source, rows)
    assert results_of(model) == list(range(-20, 20))


def test_ii3_row_sums():
    # Exit W1 of the ii3 case alone: one sum per row, read out on the last inner iteration
    source = (ROOT / "tests" / "cases" / "ii3.cgra").read_text().replace("exits W1 W3 S2 S3", "exits W1")
    rows = [[random.Random(index).randint(-200, 200)] + [0] * 7 for index in range(20)]
    model = run_program(source, rows)

    # The stage 1 MACs of iteration k read the entry while it presents beat k + 1
    lane = [row[0] for row in rows] + [0]
    expected = []
    for row in range(4):
        beats = [lane[5 * row + inner + 1] for inner in range(5)]
        expected.append(5 * sum(beats) - 2 * sum(beats[:4]))
    assert results_of(model) == expected


def test_ii3_clear_on_outer_flag():
    # Exit S2 alone: MUL results in the first row only, and squares summed from the second row on
    source = (ROOT / "tests" / "cases" / "ii3.cgra").read_text().replace("exits W1 W3 S2 S3", "exits S2")
    rng = random.Random(31)
    rows = [[0, rng.randint(-200, 200)] + [0] * 6 for _ in range(20)]
    model = run_program(source, rows)

    # Entry S2 has a delay of one, so interval k presents beat k - 1
    lane = [0] + [row[1] for row in rows] + [0] * 4
    events = []
    for iteration in range(20):
        if iteration < 5:
            events.append((3 * iteration + 4, max(-32768, min(32767, lane[iteration] * 300 >> 4))))
    total = 0
    for iteration in range(20):
        value = lane[iteration + 3]
        total = value * value if iteration < 5 else total + value * value
        events.append((3 * (iteration + 3) + 1 + 4, max(-32768, min(32767, total >> 3))))
    assert results_of(model) == [value for _, value in sorted(events)]


def test_ii4_two_results_per_iteration():
    # Exit W0 of the ii4 case alone: slot 0 every iteration, slot 2 squashed on the last inner one
    source = (ROOT / "tests" / "cases" / "ii4.cgra").read_text().replace("exits W0 S1 S2", "exits W0")
    rng = random.Random(41)
    rows = [[rng.randint(-32768, 32767) for _ in range(8)] for _ in range(12)]
    model = run_program(source, rows)

    west = [row[0] for row in rows] + [0]
    south = [row[3] for row in rows] + [0]
    events = [(4 * k + 4, (west[k] + 1000 + 32768) % 65536 - 32768) for k in range(12)]
    events += [(4 * k + 10, west[k + 1] ^ south[k + 1]) for k in range(12) if k % 6 != 5]
    assert results_of(model) == [value for _, value in sorted(events)]


def test_predicate_squashes_output():
    # Only iterations on the last inner value send a result, and nothing is repeated
    rows = [[index, 0, 0, 0, 0, 0, 0, 0] for index in range(12)]
    source = """
        ii 2
        bounds 4 3 1 1
        exits W0
        entry W0 lane 0
        pe 0 0
          1: add a=west b=imm imm=100 pred=last0 stage=0 out
    """
    model = run_program(source, rows)
    assert results_of(model) == [103, 107, 111]


def test_stage_at_the_stage_count_never_runs():
    def run(word, bounds, stages):
        words = [word, 0]
        return (assembler.context_packet(assembler.context_address(0, 0, 0), words)
                + packet(assembler.loop_beats(bounds, 1, stages, 1, [0] * 12, [0] * 12)) + start_packet())

    late = encode_word(opcode=13, src_a=9, imm=0x2aaa, out=1, stage=3)
    early = encode_word(opcode=13, src_a=9, imm=0x5555, out=1, stage=0)
    last = encode_word(opcode=13, src_a=9, imm=0x1234, out=1, stage=15)
    events = run(late, (2, 1, 1, 1), 3) + data_beats([[0] * 8] * 2)
    events += run(last, (3, 1, 1, 1), 15) + data_beats([[0] * 8] * 3)
    events += run(early, (1, 1, 1, 1), 1) + data_beats([[0] * 8])
    model = simulate(events)
    assert results_of(model) == [0x5555]
    assert [status["iterations"] for status in statuses(model)] == [2, 3, 1]


# Decoder and output unit

def simple_kernel():
    return program("""
        ii 1
        bounds 3 1 1 1
        exits W0
        entry W0 lane 0
        pe 0 0
          0: add a=west b=imm imm=1 stage=0 out
    """)


def test_partial_beat_keep():
    kernel = simple_kernel()
    for count in (1, 5, 8, 11):
        events = kernel.configuration((count, 1, 1, 1)) + start_packet()
        events += data_beats([[index] + [0] * 7 for index in range(count)])
        model = simulate(events)
        beats = model.outputs
        assert beats[-1].tuser and beats[-1].tlast and beats[-1].keep == 0x00FF
        keeps = [beat.keep for beat in beats[:-1]]
        expected = [0xFFFF] * (count // 8) + ([(1 << (2 * (count % 8))) - 1] if count % 8 else [])
        assert keeps == expected
        assert data_to_lanes(beats[-2].data)[count % 8 or 8:] == [0] * (8 - (count % 8 or 8))
        assert results_of(model) == list(range(1, count + 1))


def test_empty_nest_and_dropped_count():
    kernel = simple_kernel()
    events = data_beats([[0] * 8] * 3) + kernel.configuration((3, 0, 1, 1)) + start_packet()
    events += data_beats([[0] * 8] * 2) + kernel.loop_packet() + start_packet() + data_beats([[7] + [0] * 7] * 3)
    model = simulate(events)
    assert [status["iterations"] for status in statuses(model)] == [0, 3]
    assert [status["dropped"] for status in statuses(model)] == [3, 2]


def test_dropped_count_saturates():
    kernel = simple_kernel()
    events = data_beats([[0] * 8] * 70000) + kernel.configuration() + start_packet() + data_beats([[0] * 8] * 3)
    events += kernel.loop_packet((0, 1, 1, 1)) + start_packet()
    model = simulate(events)
    assert [status["dropped"] for status in statuses(model)] == [65535, 0]


def test_short_count():
    kernel = simple_kernel()
    events = kernel.configuration((10, 1, 1, 1)) + start_packet() + data_beats([[1] + [0] * 7] * 4)
    events += kernel.loop_packet() + start_packet() + data_beats([[2] + [0] * 7] * 3)
    model = simulate(events)
    assert [(status["iterations"], status["short"]) for status in statuses(model)] == [(4, 1), (3, 0)]
    assert results_of(model) == [2] * 4 + [3] * 3


def test_beats_behind_a_draining_nest_count_for_the_next_status():
    kernel = simple_kernel()
    events = kernel.configuration() + start_packet() + data_beats([[0] * 8] * 5)
    events += kernel.loop_packet() + start_packet() + data_beats([[0] * 8] * 3)
    model = simulate(events)
    assert [status["dropped"] for status in statuses(model)] == [0, 2]


def test_malformed_packets():
    kernel = simple_kernel()
    good = kernel.configuration() + start_packet() + data_beats([[0] * 8] * 3)
    loop = assembler.loop_beats(kernel.bounds, kernel.ii, kernel.stages, kernel.exit_mask,
                                kernel.lanes, kernel.delays)
    faults = {
        "unknown type": packet([header(0, 1)]),
        "context of one beat": packet([header(1, 1)]),
        "loop of two beats": packet([header(2, 2), loop[1]]),
        "tlast early": packet(loop[:2]),
        "II past the depth": packet(assembler.loop_beats(kernel.bounds, CONTEXT_DEPTH + 1, 1, 1,
                                                         kernel.lanes, kernel.delays)),
        "tuser clear": [InBeat(loop[0], tuser=1), InBeat(loop[1], tuser=1), InBeat(loop[2], tuser=0, tlast=1)],
    }
    for name, beats in faults.items():
        events = good + beats + start_packet() + kernel.loop_packet() + start_packet() + data_beats([[0] * 8] * 3)
        fields = statuses(simulate(events))
        assert [(status["malformed"], status["refused"], status["iterations"]) for status in fields] == \
            [(0, 0, 3), (1, 1, 0), (0, 0, 3)], name


def test_lost_tlast_start_is_refused():
    kernel = simple_kernel()
    beats = kernel.loop_packet()
    beats[-1] = InBeat(beats[-1].data, tuser=1, tlast=0)
    events = kernel.configuration() + beats + start_packet() + data_beats([[0] * 8] * 3)
    events += kernel.loop_packet() + start_packet() + data_beats([[0] * 8] * 3)
    fields = statuses(simulate(events))
    assert [(status["malformed"], status["refused"], status["dropped"], status["iterations"])
            for status in fields] == [(1, 1, 0, 0), (0, 0, 3, 3)]


def test_discard_takes_every_beat_up_to_tlast():
    kernel = simple_kernel()
    start = header(3, 1)
    events = kernel.configuration() + [InBeat(header(7, 3), tuser=1)]
    events += [InBeat(start, tuser=0), InBeat(0), InBeat(start, tuser=1), InBeat(start, tuser=0, tlast=1)]
    events += data_beats([[0] * 8] * 2) + start_packet()
    fields = statuses(simulate(events))
    assert [(status["malformed"], status["refused"], status["dropped"], status["iterations"])
            for status in fields] == [(1, 1, 2, 0)]


def test_loop_packet_without_its_last_beat_changes_nothing():
    kernel = simple_kernel()
    rows = data_beats([[4] + [0] * 7] * 3)
    contexts = [beat for packet_beats in kernel.context_packets() for beat in packet_beats]
    cut = kernel.loop_packet((5, 1, 1, 1))[:2]
    refused = kernel.loop_packet((5, 1, 1, 1))
    refused[2] = InBeat(refused[2].data, tuser=0, tlast=1)
    events = kernel.configuration() + start_packet() + rows
    events += cut + [RESET] + contexts + start_packet() + rows
    events += refused + start_packet() + [RESET] + contexts + start_packet() + rows
    model = simulate(events)
    assert [status["iterations"] for status in statuses(model)] == [3, 3, 0, 3]
    assert results_of(model) == [5] * 9


def test_partial_context_packet_keeps_earlier_words():
    before = [assembler.encode_word(opcode=opcode, imm=100) for opcode in (5, 6, 7, 8)]
    model = simulate(assembler.context_packet(0, before))
    words = [assembler.encode_word(opcode=opcode, imm=200) for opcode in (1, 2, 3, 4)]
    beats = assembler.context_packet(0, words)
    beats[2] = InBeat(beats[2].data, tuser=0, tlast=1)
    model.feed(beats)
    assert model.mesh.contexts[(0, 0)][:2] == words[:2]
    assert model.mesh.contexts[(0, 0)][2:4] == before[2:4]


def test_slots_past_the_depth_are_not_written():
    model = simulate([])
    words = [assembler.encode_word(opcode=1, imm=slot) for slot in range(16)]
    model.feed(assembler.context_packet(assembler.context_address(1, 2, 0), words))
    assert model.mesh.contexts[(1, 2)] == words[:CONTEXT_DEPTH]
    assert all(model.mesh.contexts[pe] == [None] * CONTEXT_DEPTH for pe in PES if pe != (1, 2))


def test_interval_is_limited_to_the_depth():
    source = """
        ii {ii}
        bounds 2 1 1 1
        exits W0
        pe 0 0
          0: add a=west b=imm imm=1 stage=0 out
    """
    assert program(source.format(ii=CONTEXT_DEPTH)).ii == CONTEXT_DEPTH
    try:
        program(source.format(ii=CONTEXT_DEPTH + 1))
    except assembler.AssemblyError:
        return
    raise AssertionError("an interval past the context depth was assembled")


def test_start_without_bounds_is_an_error():
    try:
        simulate(start_packet())
    except ModelError:
        return
    raise AssertionError("a start with unknown bounds was accepted")


# Reset and undefined state

def test_reset_keeps_register_files_and_bounds():
    writer = program("""
        ii 1
        bounds 2 1 1 1
        exits W0
        entry W0 lane 0
        pe 0 0
          0: pass a=west rf=r3 stage=0 out
    """)
    reader = program("""
        ii 1
        bounds 2 1 1 1
        exits W0
        pe 0 0
          0: add a=r3 b=result stage=0 out
    """)
    events = writer.configuration() + start_packet() + data_beats([[5] + [0] * 7, [9] + [0] * 7])
    events += [RESET] + start_packet() + data_beats([[0] * 8] * 2)
    events += [beat for packet_beats in reader.context_packets() for beat in packet_beats]
    events += start_packet() + data_beats([[0] * 8] * 2)
    model = simulate(events)
    assert len(model.segments) == 2
    assert results_of(model) == [5, 9, 9, 9]
    assert [status["iterations"] for status in statuses(model)] == [2, 2, 2]


def test_reset_in_mid_traffic_keeps_only_whole_beats():
    kernel = simple_kernel()
    events = kernel.configuration((100, 1, 1, 1)) + start_packet() + data_beats([[1] + [0] * 7] * 30)
    events += [RESET] + kernel.loop_packet() + start_packet() + data_beats([[0] * 8] * 3)
    model = simulate(events)
    assert model.segment_cut == [True, False]
    assert len(model.segments[0]) == 3 and not any(beat.tuser for beat in model.segments[0])


def test_register_file_read_before_write_is_refused():
    source = """
        ii 1
        bounds 2 1 1 1
        exits W0
        pe 0 0
          0: pass a=r1 stage=0 out
    """
    try:
        run_program(source, [[0] * 8] * 2)
    except ModelError:
        return
    raise AssertionError("an unwritten register reached an exit")


def test_forward_register_in_the_first_cycle_is_refused():
    source = """
        ii 1
        stages 2
        bounds 4 1 1 1
        exits S1
        entry W0 lane 0
        pe 0 0
          0: pass a=west stage=0
        pe 1 0
          0: pass a=fwd_west stage={stage} out
    """
    rows = [[index + 1] + [0] * 7 for index in range(4)]
    assert results_of(run_program(source.format(stage=1), rows)) == [1, 2, 3, 4]
    try:
        run_program(source.format(stage=0), rows)
    except ModelError:
        return
    raise AssertionError("a forward register from before the run reached an exit")


# Programs

def test_longest_covers_every_code():
    kernel = assembler.load(ROOT / "tests" / "cases" / "longest.cgra")
    fields = [value for value in kernel.fields.values()]
    active = [value for value in fields if value["opcode"]]
    macs = [value for value in active if value["opcode"] == 14]
    assert kernel.ii == CONTEXT_DEPTH
    assert min(kernel.bounds) >= 2
    assert {value["opcode"] for value in fields} == set(range(16))
    assert {value["src_a"] for value in active} | {value["src_b"] for value in active} == set(range(16))
    assert {value["addend"] for value in macs} == set(range(8))
    assert {value["clear"] for value in macs} == set(range(8))
    assert {value["pred"] >> 2 for value in active} == set(range(4))
    assert {value["pred"] & 3 for value in active if value["pred"] >> 2} == set(range(4))
    assert any(value["rf_we"] and not value["out"] for value in active)


def test_longest_saturates_and_wraps():
    # Watch the clamp and the 32-bit wrap while the model runs the longest case
    seen = {"clamped high": False, "clamped low": False, "wrapped": False}
    clamp, wrap = cgra_model.sat16, cgra_model.s32

    def watched_clamp(value):
        seen["clamped high"] |= value > 32767
        seen["clamped low"] |= value < -32768
        return clamp(value)

    def watched_wrap(value):
        seen["wrapped"] |= not -2**31 <= value < 2**31
        return wrap(value)

    cgra_model.sat16, cgra_model.s32 = watched_clamp, watched_wrap
    try:
        simulate(gen_cases.CASE_BUILDERS["longest"]().events)
    finally:
        cgra_model.sat16, cgra_model.s32 = clamp, wrap
    assert all(seen.values()), seen


def test_longest_ignores_slots_past_the_depth():
    # The filler in the unbuilt slots must not change a single output beat
    stream = gen_cases.CASE_BUILDERS["longest"]()
    kernel = assembler.load(ROOT / "tests" / "cases" / "longest.cgra")
    plain = kernel.context_packet_whole(0)
    head = stream.events[:len(plain)]
    assert [(beat.tuser, beat.tlast) for beat in head] == [(beat.tuser, beat.tlast) for beat in plain]
    assert head != plain
    filled = simulate(stream.events)
    cleared = simulate(plain + stream.events[len(plain):])
    assert filled.outputs == cleared.outputs


def test_relay_one_hop_per_stage():
    # Exit S3 alone: the value at the eighth PE of the relay, one result per iteration
    source = (ROOT / "tests" / "cases" / "relay.cgra").read_text().replace("exits S3 S5", "exits S3")
    kernel = program(source)
    rng = random.Random(51)
    rows = [[rng.randint(-500, 500)] + [0] * 7 for _ in range(kernel.iterations)]
    model = run_program(source, rows)

    expected = []
    total = 0
    for iteration, row in enumerate(rows):
        value = (((row[0] + 1 + 2) ^ 0x0101) - 3) * 2 + 5
        total = 3 * value if iteration % kernel.bounds[0] == 0 else total + 3 * value
        expected.append(max(-32768, min(32767, total)) - 7)
    assert results_of(model) == expected


# Sweep

def test_sweep_chains_reach_the_exits():
    # Without the register that a chain operation folds in, the outputs change, for
    # every PE and both chains of the first program
    rng = random.Random(5)
    fills = [gen_cases.sweep_fill(rng, half) for half in range(2)]
    sweep = gen_cases.sweep_program(rng, 0, 6)
    fill_rows = [gen_cases.random_rows(rng, fill.iterations) for fill in fills]
    rows = gen_cases.random_rows(rng, 6)

    def outputs(kernel):
        events = []
        for fill, fill_data in zip(fills, fill_rows):
            events += fill.configuration() + start_packet() + data_beats(fill_data)
        events += kernel.configuration((6, 1, 1, 1)) + start_packet() + data_beats(rows)
        return simulate(events).outputs

    assert outputs(sweep) == outputs(sweep)

    reference = outputs(sweep)
    for (x, y, slot), fields in sweep.fields.items():
        if fields["out"]:
            sweep.words[(x, y, slot)] = encode_word(**dict(fields, src_b=12))
            assert outputs(sweep) != reference, (x, y, slot)
            sweep.words[(x, y, slot)] = encode_word(**fields)


# Tile

ADD = cgra_model.OPCODES.index("add")


def tile_ctrl(advance=1, issue=1, slot=0, stage_valid=1, first=0xF, last=0xF):
    return advance | issue << 1 | slot << 2 | stage_valid << 6 | first << 22 | last << 26


def tile_inputs(south, **fields):
    """Every mesh input carries south in its result field and south + 1 in its forward field."""
    link = (south & 0xFFFF) | ((south + 1) & 0xFFFF) << 17
    return TileInputs(mesh=(link | link << 34,) * 4, **fields)


def run_tile(edges):
    tile = Tile()
    return [tile.edge(inputs) for inputs in edges]


def tile_start(word, south=0):
    """Reset, then one context write to slot 0 of PE 0."""
    edges = [tile_inputs(south, rst_n=0)] * 2 + [tile_inputs(south, rst_n=1)]
    edges.append(tile_inputs(south, rst_n=1, cfg_valid=1, cfg_addr=0, cfg_data=word))
    return edges + [tile_inputs(south, rst_n=1)] * 2


def test_tile_result_four_cycles_after_e0():
    # The PE acts on a controller word two edges after the tile samples it
    word = encode_word(opcode=ADD, src_a=2, src_b=9, imm=5, out=1)
    edges = tile_start(word, south=300)
    sampled = len(edges)
    edges += [tile_inputs(300, rst_n=1, ctrl=tile_ctrl())]
    edges += [tile_inputs(300, rst_n=1, ctrl=tile_ctrl(issue=0, stage_valid=0))] * 6
    links = [outputs[0] for outputs in run_tile(edges)]
    assert [link.forward_valid for link in links[sampled:]] == [False, False, True, False, False, False, False]
    assert links[sampled + 2].forward == 300
    assert [link.result_valid for link in links[sampled:]] == [False] * 5 + [True, False]
    assert links[sampled + 5].result == 305 and links[-1].result == 305


def test_tile_stall_changes_nothing():
    word = encode_word(opcode=ADD, src_a=2, src_b=9, imm=5, out=1)
    edges = tile_start(word, south=300)
    sampled = len(edges)
    edges += [tile_inputs(300, rst_n=1, ctrl=tile_ctrl())]
    edges += [tile_inputs(300, rst_n=1, ctrl=tile_ctrl(issue=0, stage_valid=0))] * 2
    edges += [tile_inputs(300, rst_n=1, ctrl=tile_ctrl(advance=0, issue=0, slot=3, stage_valid=0xFFFF))] * 5
    edges += [tile_inputs(300, rst_n=1, ctrl=tile_ctrl(issue=0, stage_valid=0))] * 4
    links = [outputs[0] for outputs in run_tile(edges)]
    assert [link.result_valid for link in links[sampled:]].index(True) == 10
    assert links[-1].result == 305


def test_tile_reset_clears_opcodes_and_keeps_fields():
    word = encode_word(opcode=ADD, src_a=2, src_b=9, imm=5, out=1)
    edges = tile_start(word, south=300)
    edges += [tile_inputs(300, rst_n=0), tile_inputs(300, rst_n=1), tile_inputs(300, rst_n=1)]
    edges += [tile_inputs(300, rst_n=1, ctrl=tile_ctrl())] * 6
    links = [outputs[0] for outputs in run_tile(edges)]
    assert not any(link.result_valid or link.forward_valid for link in links[-6:])
    assert links[-1].forward == 300 and links[-1].result == 0


def test_tile_forward_is_undefined_after_reset():
    word = encode_word(opcode=ADD, src_a=2, src_b=9, imm=5, out=1)
    edges = tile_start(word, south=300) + [tile_inputs(300, rst_n=1, ctrl=tile_ctrl())] * 4
    edges += [tile_inputs(300, rst_n=0), tile_inputs(300, rst_n=1)]
    links = [outputs[0] for outputs in run_tile(edges)]
    assert links[-3].forward == 300 and links[-1].forward is None and links[-1].result == 0


def test_tile_stage_reads_the_flags_of_its_own_iteration():
    # A stage 1 operation with pred=first0 runs for the first of two iterations only
    word = encode_word(opcode=ADD, src_a=2, src_b=9, imm=5, out=1, stage=1, pred=4)
    edges = tile_start(word, south=300)
    for interval in range(3):
        stage_valid = (interval < 2) | (interval >= 1) << 1
        edges.append(tile_inputs(300, rst_n=1, ctrl=tile_ctrl(stage_valid=stage_valid, first=int(interval == 0))))
    edges += [tile_inputs(300, rst_n=1, ctrl=tile_ctrl(issue=0, stage_valid=0))] * 6
    links = [outputs[0] for outputs in run_tile(edges)]
    assert sum(link.result_valid is True for link in links) == 1


def test_vectors_are_current():
    for name, builder in gen_cases.CASE_BUILDERS.items():
        for filename, lines in gen_cases.render(name, builder()).items():
            path = ROOT / "tests" / "cases" / filename
            assert path.read_text() == "\n".join(lines) + "\n", filename
    for name, builder in gen_cases.TILE_CASE_BUILDERS.items():
        for filename, lines in gen_cases.render_tile(name, builder()).items():
            path = ROOT / "tests" / "cases" / filename
            assert path.read_text() == "\n".join(lines) + "\n", filename


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
