"""Reference models of cgra_array, seen at its two stream ports, and of cgra_tile at its own.

The array model takes the input beats in order (with resets between them) and gives the output
beats in order. The mesh, the entries and the exits all move in lockstep with ``advance``,
so the outputs depend only on the order of the beats, and the model counts time in
advancing cycles and steps every PE through E0 to E3 in each of them. Register contents
that no reset or write has defined are carried as unknown, and a program whose output
would depend on one is refused with a ModelError rather than given an arbitrary answer.
"""

from dataclasses import dataclass, field

CONTEXT_DEPTH = 7
MAX_STAGES = 16
ENTRIES = 12

# Mesh geometry

PES = [(x, y) for y in range(6) for x in range(6) if not (x >= 4 and y >= 4)]
SIDES = ("north", "east", "south", "west")
STEP = {"north": (0, 1), "east": (1, 0), "south": (0, -1), "west": (-1, 0)}
EXIT_NAMES = [f"W{y}" for y in range(6)] + [f"S{x}" for x in range(6)]


def exists(x, y):
    return 0 <= x < 6 and 0 <= y < 6 and not (x >= 4 and y >= 4)


def tile_of(x, y):
    return 3 * (y // 2) + x // 2


def pe_index(x, y):
    return 2 * (y % 2) + (x % 2)


def context_address(x, y, slot):
    return (tile_of(x, y) << 6) | (pe_index(x, y) << 4) | slot


def entry_pe(entry):
    return (0, entry) if entry < 6 else (entry - 6, 0)


# Operations and fields

OPCODES = ["nop", "add", "sub", "and", "or", "xor", "shl", "shr",
           "sra", "min", "max", "lt", "eq", "pass", "mac", "mul"]
NOP, MAC, MUL = 0, 14, 15
LOOP_LEVELS = 4

FIELDS = {
    "opcode": (0, 4), "src_a": (4, 4), "src_b": (8, 4), "ra": (12, 3),
    "rb": (15, 3), "rf_we": (18, 1), "rf_wa": (19, 3), "addend": (22, 3),
    "clear": (25, 3), "shift": (28, 4), "out": (32, 1), "stage": (33, 4),
    "pred": (37, 4), "imm": (41, 16),
}
WORD_BITS = 57


def encode_word(**values):
    word = 0
    for name, value in values.items():
        low, width = FIELDS[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def decode_word(word):
    if word is None:
        return None
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in FIELDS.items()}


# Arithmetic

def s16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def s32(value):
    value &= 0xFFFFFFFF
    return value - 0x100000000 if value & 0x80000000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def window(value, shift):
    if value is None:
        return None
    return sat16(value >> shift)


def alu(opcode, a, b):
    if a is None or b is None:
        return None
    amount = b & 15
    if opcode == 1:
        return s16(a + b)
    if opcode == 2:
        return s16(a - b)
    if opcode == 3:
        return s16(a & b)
    if opcode == 4:
        return s16(a | b)
    if opcode == 5:
        return s16(a ^ b)
    if opcode == 6:
        return s16(a << amount)
    if opcode == 7:
        return s16((a & 0xFFFF) >> amount)
    if opcode == 8:
        return a >> amount
    if opcode == 9:
        return min(a, b)
    if opcode == 10:
        return max(a, b)
    if opcode == 11:
        return int(a < b)
    if opcode == 12:
        return int(a == b)
    if opcode == 13:
        return a
    raise ValueError(opcode)


class ModelError(Exception):
    pass


# Beats

@dataclass(frozen=True)
class InBeat:
    data: int
    tuser: int = 0
    tlast: int = 0


RESET = "reset"


@dataclass(frozen=True)
class OutBeat:
    data: int
    keep: int
    tuser: int = 0
    tlast: int = 0


def lanes_to_data(lanes):
    data = 0
    for lane, value in enumerate(lanes):
        data |= (value & 0xFFFF) << (16 * lane)
    return data


def data_to_lanes(data):
    return [s16(data >> (16 * lane)) for lane in range(8)]


@dataclass
class LoopConfig:
    bounds: tuple
    ii: int
    stages: int
    exit_mask: int
    lanes: tuple
    delays: tuple

    @property
    def iterations(self):
        return self.bounds[0] * self.bounds[1] * self.bounds[2] * self.bounds[3]

    def flags(self, iteration):
        first, last = [], []
        for bound in self.bounds:
            index = iteration % bound
            iteration //= bound
            first.append(index == 0)
            last.append(index == bound - 1)
        return first, last


@dataclass
class Run:
    """One start command as the model saw it."""
    start_beat: int
    config: LoopConfig = None
    refused: bool = False
    data_beats: list = field(default_factory=list)
    data_beats_index: list = field(default_factory=list)
    short: bool = False
    drained: bool = False
    results: int = 0
    macs_per_cycle: list = field(default_factory=list)

    @property
    def issued(self):
        return len(self.data_beats)


@dataclass
class Operation:
    valid: bool
    word: dict
    a: int
    b: int
    first: list
    addend: int = 0


# Processing element stages, shared by the array and the tile

def predicate(pred, first, last):
    """Whether an operation with this predicate field runs, for its iteration's loop flags."""
    level, mode = pred & 3, pred >> 2
    return mode == 0 or (mode == 1 and first[level]) or (mode == 2 and last[level]) or (mode == 3 and not last[level])


def select_operand(word, source, address, link, registers, result, accumulator):
    """Operand A or B from its source code. link(side) gives that neighbor's (result, forward)."""
    if source < 4:
        return link(SIDES[source])[0]
    if source < 8:
        return link(SIDES[source - 4])[1]
    if source == 8:
        return registers[address]
    if source == 9:
        return s16(word["imm"])
    if source == 10:
        return result
    if source == 11:
        return window(accumulator, word["shift"])
    return 0


def sample_addend(operation, link):
    """E2: a MAC that adds a neighbor's result samples it, shifted left by the window position."""
    if operation is not None and operation.valid and operation.word["opcode"] == MAC:
        addend = operation.word["addend"]
        if 2 <= addend <= 5:
            sample = link(SIDES[addend - 2])[0]
            operation.addend = None if sample is None else s32(sample << operation.word["shift"])


def complete(operation, accumulator):
    """E3 of a valid operation: its value, and the accumulator after it."""
    word = operation.word
    opcode = word["opcode"]
    if opcode not in (MAC, MUL):
        return alu(opcode, operation.a, operation.b), accumulator
    product = None if operation.a is None or operation.b is None else operation.a * operation.b
    if opcode == MUL:
        total = None if product is None else s32(product)
        return window(total, word["shift"]), accumulator
    addend = word["addend"]
    if 1 <= word["clear"] <= 4 and operation.first[word["clear"] - 1]:
        addend_value = 0
    elif addend == 1:
        addend_value = accumulator
    elif 2 <= addend <= 5:
        addend_value = operation.addend
    else:
        addend_value = 0
    total = None if product is None or addend_value is None else s32(product + addend_value)
    return window(total, word["shift"]), total


class Mesh:
    """Register state of the 32 PEs, kept across runs."""

    def __init__(self):
        self.contexts = {pe: [None] * CONTEXT_DEPTH for pe in PES}
        self.register_file = {pe: [None] * 8 for pe in PES}
        self.result = {pe: 0 for pe in PES}
        self.result_valid = {pe: False for pe in PES}
        self.accumulator = {pe: 0 for pe in PES}

    def reset(self):
        for pe in PES:
            self.contexts[pe] = [None if word is None else word & ~0xF for word in self.contexts[pe]]
            self.result[pe] = 0
            self.result_valid[pe] = False
            self.accumulator[pe] = 0

    def execute(self, run):
        """Step the mesh through every advancing cycle of a run and return the exit results.

        A run that was not drained stopped because its next beat never came before a
        reset, so it ends in the cycle before that iteration was due.
        """
        config = run.config
        ii, stages, issued = config.ii, config.stages, run.issued
        if issued == 0:
            return []
        if run.drained:
            last_cycle = (issued + stages - 1) * ii + 3
        else:
            last_cycle = issued * ii - 1

        # Forward registers hold the last operand of the previous run, which depends on
        # how long that run drained, so the model treats them as unknown at every start.
        forward = {pe: None for pe in PES}
        pipeline = {pe: [None, None, None] for pe in PES}
        words = {pe: [decode_word(self.contexts[pe][slot]) for slot in range(ii)] for pe in PES}
        beat_lanes = [data_to_lanes(data) for data in run.data_beats]
        exits = [entry_pe(exit) for exit in range(ENTRIES) if config.exit_mask >> exit & 1]
        results = []

        for cycle in range(last_cycle + 1):
            interval, slot = divmod(cycle, ii)

            def link(pe, side):
                x, y = pe[0] + STEP[side][0], pe[1] + STEP[side][1]
                if exists(x, y):
                    return self.result[(x, y)], forward[(x, y)]
                if side == "west" and pe[0] == 0:
                    entry = pe[1]
                elif side == "south" and pe[1] == 0:
                    entry = 6 + pe[0]
                else:
                    return 0, 0
                beat = interval - config.delays[entry]
                if 0 <= beat < issued:
                    value = beat_lanes[beat][config.lanes[entry]]
                    return value, value
                return 0, 0

            # Exits sample the result registers as they stand
            for pe in exits:
                if self.result_valid[pe]:
                    if self.result[pe] is None:
                        raise ModelError(f"result of PE {pe} leaves on an exit in cycle {cycle} "
                                         f"of the run but is unknown")
                    results.append(self.result[pe])

            new_result = dict(self.result)
            new_valid = {}
            new_accumulator = dict(self.accumulator)
            new_forward = {}
            register_writes = []
            macs = 0

            for pe in PES:
                stage1, stage2, stage3 = pipeline[pe]

                # E3: accumulate, window, write back
                valid_out = False
                if stage3 is not None and stage3.valid:
                    value, new_accumulator[pe] = complete(stage3, self.accumulator[pe])
                    if stage3.word["out"]:
                        new_result[pe] = value
                        valid_out = True
                    if stage3.word["rf_we"]:
                        register_writes.append((pe, stage3.word["rf_wa"], value))
                new_valid[pe] = valid_out

                # E2: the addend register samples a neighbor's result
                sample_addend(stage2, lambda side: link(pe, side))

                # E0: read the context, decide valid, load the operand registers
                word = words[pe][slot]
                if word is None:
                    operation = Operation(False, None, None, None, None)
                else:
                    iteration = interval - word["stage"]
                    valid = (word["opcode"] != NOP and word["stage"] < stages
                             and 0 <= iteration < issued)
                    first = None
                    if valid:
                        first, last = config.flags(iteration)
                        valid = predicate(word["pred"], first, last)

                    def operand(source, address):
                        return select_operand(word, source, address, lambda side: link(pe, side),
                                              self.register_file[pe], self.result[pe], self.accumulator[pe])

                    a = operand(word["src_a"], word["ra"])
                    b = operand(word["src_b"], word["rb"])
                    operation = Operation(valid, word, a, b, first)
                    if valid and word["opcode"] == MAC:
                        macs += 1
                new_forward[pe] = operation.a
                pipeline[pe] = [operation, stage1, stage2]

            self.result = new_result
            self.result_valid = new_valid
            self.accumulator = new_accumulator
            forward = new_forward
            for pe, address, value in register_writes:
                self.register_file[pe][address] = value
            run.macs_per_cycle.append(macs)

        # A drained run leaves nothing in flight; the valid bits were cleared on the way
        if not run.drained:
            self.result_valid = {pe: False for pe in PES}
        return results


class CgraModel:
    """The array at its ports: input unit, decoder, loop controller, mesh and output unit."""

    def __init__(self):
        self.mesh = Mesh()
        self.loop = None
        self.segments = [[]]
        self.segment_inputs = [[0, 0]]
        self.closed_cut = []
        self.runs = []
        self.beats_fed = 0
        self._reset_state()

    def _reset_state(self):
        self.state = "idle"
        self.packet = None
        self.pending_loop = None
        self.refusing = False
        self.malformed = False
        self.dropped = 0
        self.run = None

    # Top level

    def feed(self, events):
        for event in events:
            if event == RESET:
                self._reset()
                self.segment_inputs.append([self.beats_fed, self.beats_fed])
                continue
            self._beat(event, self.beats_fed)
            self.beats_fed += 1
            self.segment_inputs[-1][1] = self.beats_fed
        return self

    @property
    def busy(self):
        return self.run is not None or self.state != "idle"

    @property
    def segment_cut(self):
        """For each segment, whether it ended with a run or a packet still open."""
        return self.closed_cut + [self.busy]

    @property
    def outputs(self):
        return [beat for segment in self.segments for beat in segment]

    def _reset(self):
        self.closed_cut.append(self.busy)
        if self.run is not None:
            self.run.drained = False
            results = self.mesh.execute(self.run)
            self.run.results = len(results)
            self._emit_full(results)
        self.mesh.reset()
        self._reset_state()
        self.segments.append([])

    def _beat(self, beat, index):
        if self.run is not None:
            if not beat.tuser:
                self.run.data_beats.append(beat.data)
                self.run.data_beats_index.append(index)
                if self.run.issued == self.run.config.iterations:
                    self._close(short=False)
                return
            self._close(short=True)
        if self.state == "idle":
            if beat.tuser:
                self._header(beat, index)
            else:
                self.dropped = min(self.dropped + 1, 0xFFFF)
        elif self.state == "discard":
            # A well-formed start packet ends a discard and is taken as a refused start
            if beat.tlast:
                self.state = "idle"
                if beat.tuser and beat.data & 0xF == 3 and (beat.data >> 8) & 0xFF == 1:
                    self._start(index)
        else:
            self._payload(beat)

    # Decoder

    def _malformed(self, beat):
        self.malformed = True
        self.refusing = True
        self.packet = None
        self.state = "idle" if beat.tlast else "discard"

    def _header(self, beat, index):
        kind = beat.data & 0xF
        length = (beat.data >> 8) & 0xFF
        fits = {1: 2 <= length <= 255, 2: length == 3, 3: length == 1}
        if not fits.get(kind, False):
            self._malformed(beat)
        elif kind == 3:
            if beat.tlast:
                self._start(index)
            else:
                self._malformed(beat)
        elif beat.tlast:
            self._malformed(beat)
        else:
            self.packet = {"kind": kind, "length": length, "address": (beat.data >> 16) & 0x1FF, "beat": 0}
            self.state = "packet"

    def _payload(self, beat):
        packet = self.packet
        packet["beat"] += 1
        position = packet["beat"]
        final = position == packet["length"] - 1
        fault = not beat.tuser or bool(beat.tlast) != final
        if packet["kind"] == 2 and position == 1 and not fault:
            fault = ((beat.data >> 64) & 0xF) + 1 > CONTEXT_DEPTH
        if fault:
            self._malformed(beat)
            return

        if packet["kind"] == 1:
            for half in range(2):
                address = (packet["address"] + 2 * (position - 1) + half) & 0x1FF
                word = (beat.data >> (64 * half)) & ((1 << WORD_BITS) - 1)
                tile, pe, slot = address >> 6, (address >> 4) & 3, address & 0xF
                if slot < CONTEXT_DEPTH:
                    x = 2 * (tile % 3) + (pe & 1)
                    y = 2 * (tile // 3) + (pe >> 1)
                    self.mesh.contexts[(x, y)][slot] = word
        elif position == 1:
            data = beat.data
            bounds = tuple((data >> (16 * level)) & 0xFFFF for level in range(4))
            self.pending_loop = (bounds, ((data >> 64) & 0xF) + 1, ((data >> 68) & 0xF) + 1,
                                 (data >> 72) & 0xFFF)
        else:
            bounds, ii, stages, mask = self.pending_loop
            lanes = tuple((beat.data >> (6 * entry)) & 7 for entry in range(ENTRIES))
            delays = tuple((beat.data >> (6 * entry + 3)) & 7 for entry in range(ENTRIES))
            self.loop = LoopConfig(bounds, ii, stages, mask, lanes, delays)
            self.refusing = False

        if final:
            self.packet = None
            self.state = "idle"

    # Loop controller and output unit

    def _start(self, index):
        if self.refusing:
            run = Run(index, self.loop, refused=True)
            self.runs.append(run)
            self._status(run)
            return
        if self.loop is None:
            raise ModelError("start with loop bounds that were never loaded")
        self.run = Run(index, self.loop)
        self.runs.append(self.run)
        if self.loop.iterations == 0:
            self._close(short=False)

    def _close(self, short):
        run = self.run
        run.short = short
        run.drained = True
        results = self.mesh.execute(run)
        run.results = len(results)
        rest = self._emit_full(results)
        if rest:
            lanes = rest + [0] * (8 - len(rest))
            self.segments[-1].append(OutBeat(lanes_to_data(lanes), (1 << (2 * len(rest))) - 1))
        self.run = None
        self._status(run)

    def _emit_full(self, results):
        whole = len(results) - len(results) % 8
        for first in range(0, whole, 8):
            self.segments[-1].append(OutBeat(lanes_to_data(results[first:first + 8]), 0xFFFF))
        return results[whole:]

    def _status(self, run):
        data = (run.issued & 0xFFFFFFFF) | (self.dropped << 32) | (int(run.short) << 48)
        data |= (int(self.malformed) << 49) | (int(run.refused) << 50)
        self.segments[-1].append(OutBeat(data, 0x00FF, tuser=1, tlast=1))
        self.dropped = 0
        self.malformed = False


def simulate(events):
    """Run the model over a list of InBeat and RESET events."""
    return CgraModel().feed(events)


# Tile

TILE_PES = 4
LINK_BITS = 34


def tile_neighbor(index, side):
    """The PE index inside the tile on that side, or the link number of the mesh input."""
    x, y = index % 2 + STEP[side][0], index // 2 + STEP[side][1]
    if 0 <= x < 2 and 0 <= y < 2:
        return "pe", 2 * y + x
    return "port", index % 2 if side in ("north", "south") else index // 2


@dataclass(frozen=True)
class TileInputs:
    """The tile's input ports as one rising edge of clk samples them."""
    rst_n: int
    ctrl: int = 0
    cfg_valid: int = 0
    cfg_addr: int = 0
    cfg_data: int = 0
    mesh: tuple = (0, 0, 0, 0)


@dataclass
class Link:
    """A PE's outputs to its neighbors. None stands for a value that nothing has defined."""
    result: object
    result_valid: object
    forward: object
    forward_valid: object


UNKNOWN_OPERATION = Operation(None, None, None, None, None)
EMPTY_OPERATION = Operation(False, None, None, None, None)


class Tile:
    """One cgra_tile at its ports, edge by edge.

    edge() takes the inputs that a rising edge of clk samples and returns the links of the
    four PEs as they stand after it. The controller word, the configuration bus and rst_n
    pass through the tile's boundary registers, and the PE reads its context one cycle
    ahead into its third control stage, so a controller word sampled on one edge has its
    E0 in the cycle after the next edge. Registers that nothing has defined are None, and
    so is every output that depends on one.
    """

    def __init__(self):
        self.reset_n = None
        self.boundary = None
        self.history = [None] * MAX_STAGES
        self.opcodes = [[None] * CONTEXT_DEPTH for _ in range(TILE_PES)]
        self.fields = [[None] * CONTEXT_DEPTH for _ in range(TILE_PES)]
        self.control = [None] * TILE_PES
        self.pipeline = [[UNKNOWN_OPERATION] * 3 for _ in range(TILE_PES)]
        self.forward = [None] * TILE_PES
        self.result = [None] * TILE_PES
        self.result_valid = [None] * TILE_PES
        self.accumulator = [None] * TILE_PES
        self.register_file = [[None] * 8 for _ in range(TILE_PES)]

    def links(self):
        return [Link(self.result[pe], self.result_valid[pe], self.forward[pe], self.pipeline[pe][0].valid)
                for pe in range(TILE_PES)]

    def edge(self, inputs):
        reset = None if self.reset_n is None else not self.reset_n
        links = self.links()

        def link(pe, side):
            kind, index = tile_neighbor(pe, side)
            if kind == "pe":
                return links[index].result, links[index].forward
            value = inputs.mesh[SIDES.index(side)] >> (LINK_BITS * index)
            return s16(value), s16(value >> 17)

        # PE pipelines, all from the state before the edge
        updates = [self._step(pe, reset, lambda side, pe=pe: link(pe, side)) for pe in range(TILE_PES)]

        # Third control stage: the context word of the registered slot
        for pe in range(TILE_PES):
            if self.boundary is None:
                opcode, fields = None, None
            elif self.boundary["slot"] < CONTEXT_DEPTH:
                opcode, fields = self.opcodes[pe][self.boundary["slot"]], self.fields[pe][self.boundary["slot"]]
            else:
                opcode, fields = NOP, 0
            if reset is None:
                self.control[pe] = None
            elif reset:
                self.control[pe] = {"advance": 0, "stage_valid": 0, "opcode": NOP, "fields": fields}
            else:
                self.control[pe] = {"advance": self.boundary["advance"], "stage_valid": self.boundary["stage_valid"],
                                    "opcode": opcode, "fields": fields}

        # Context store, with the opcode of every word cleared by reset
        if reset:
            self.opcodes = [[NOP] * CONTEXT_DEPTH for _ in range(TILE_PES)]
        if reset is None:
            self.opcodes = [[None] * CONTEXT_DEPTH for _ in range(TILE_PES)]
        if self.boundary is None:
            self.fields = [[None] * CONTEXT_DEPTH for _ in range(TILE_PES)]
        elif reset is not None:
            if self.boundary["cfg_valid"]:
                address = self.boundary["cfg_addr"]
                pe, slot = address >> 4 & 3, address & 0xF
                if slot < CONTEXT_DEPTH:
                    self.fields[pe][slot] = self.boundary["cfg_data"] >> 4
                    if not reset:
                        self.opcodes[pe][slot] = self.boundary["cfg_data"] & 0xF

        # Flag history, shifted on issue
        if self.boundary is None or reset is None:
            self.history = [None] * MAX_STAGES
        elif self.boundary["issue"]:
            self.history = [self.boundary["flags"]] + self.history[:-1]

        # Boundary registers
        ctrl = inputs.ctrl
        cleared = reset is None or reset
        self.boundary = {
            "advance": 0 if cleared else ctrl & 1,
            "issue": 0 if cleared else ctrl >> 1 & 1,
            "slot": ctrl >> 2 & 0xF,
            "stage_valid": 0 if cleared else ctrl >> 6 & 0xFFFF,
            "flags": ctrl >> 22 & 0xFF,
            "cfg_valid": 0 if cleared else inputs.cfg_valid,
            "cfg_addr": inputs.cfg_addr,
            "cfg_data": inputs.cfg_data,
        }
        if reset is None:
            self.boundary = None
        self.reset_n = bool(inputs.rst_n)

        for pe, update in enumerate(updates):
            if update is not None:
                update()
        return self.links()

    def _step(self, pe, reset, link):
        """Work out one PE's pipeline step and return a function that commits it."""
        control = self.control[pe]
        if reset is None or (not reset and control is None):
            return lambda: self._poison(pe)
        if reset:
            return lambda: self._clear(pe)
        if not control["advance"]:
            return None

        stage1, stage2, stage3 = self.pipeline[pe]
        result, result_valid, accumulator = self.result[pe], False, self.accumulator[pe]
        register_write = None

        # E3
        if stage3.valid is None:
            return lambda: self._poison(pe)
        if stage3.valid:
            value, accumulator = complete(stage3, accumulator)
            if stage3.word["out"]:
                result, result_valid = value, True
            if stage3.word["rf_we"]:
                register_write = (stage3.word["rf_wa"], value)

        # E2
        sample_addend(stage2, link)

        # E0
        opcode, fields = control["opcode"], control["fields"]
        word = None if fields is None else decode_word(fields << 4 | (opcode or 0))
        if opcode == NOP:
            valid, first = False, None
        elif opcode is None or word is None:
            raise ModelError(f"PE {pe} executes a context word that was never written")
        else:
            flags = self.history[word["stage"]]
            valid = bool(control["stage_valid"] >> word["stage"] & 1)
            first = None
            if valid:
                if flags is None:
                    raise ModelError(f"PE {pe} reads loop flags that no issue has defined")
                first = [bool(flags >> level & 1) for level in range(LOOP_LEVELS)]
                last = [bool(flags >> (LOOP_LEVELS + level) & 1) for level in range(LOOP_LEVELS)]
                valid = predicate(word["pred"], first, last)
        if word is None:
            a = b = None
        else:
            registers, own_result = self.register_file[pe], self.result[pe]
            a = select_operand(word, word["src_a"], word["ra"], link, registers, own_result, self.accumulator[pe])
            b = select_operand(word, word["src_b"], word["rb"], link, registers, own_result, self.accumulator[pe])
        operation = Operation(valid, word, a, b, first)

        def commit():
            self.result[pe], self.result_valid[pe], self.accumulator[pe] = result, result_valid, accumulator
            if register_write is not None:
                self.register_file[pe][register_write[0]] = register_write[1]
            self.pipeline[pe] = [operation, stage1, stage2]
            self.forward[pe] = a
        return commit

    def _clear(self, pe):
        self.pipeline[pe] = [EMPTY_OPERATION] * 3
        self.forward[pe] = None
        self.result[pe], self.result_valid[pe], self.accumulator[pe] = 0, False, 0

    def _poison(self, pe):
        self.pipeline[pe] = [UNKNOWN_OPERATION] * 3
        self.forward[pe] = None
        self.result[pe], self.result_valid[pe], self.accumulator[pe] = None, None, None
        self.register_file[pe] = [None] * 8
