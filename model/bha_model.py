"""Lemur-BHA reference model, cycle-approximate, as seen at the ports and registers."""

from collections import deque
from dataclasses import dataclass, field

BLOCK_SAMPLES = 64
WORD_SAMPLES = 4
BLOCK_WORDS = 16
BUFFER_BLOCKS = 8
SEQUENCE_MODULUS = 1 << 16
POSITION_MODULUS = 1 << 22
STALL_CYCLES = 1024

PRESENT = 1
NOT_YET = 2
MISSING = 3

CORE_PERIOD_NS = 1000.0 / 1062.5
TOD_PERIOD_NS = 1000.0 / 122.88
NOMINAL_BEAM_RATE = 491.52 / 1062.5

IDENTITY = 0x4C420001
PLAN_BASE = 0x800

# Crossing cadence in core cycles: a snapshot every 80 cycles, 40 cycles old when it lands
SNAPSHOT_PERIOD = 80
SNAPSHOT_AGE = 40


def sequence_ahead(later, earlier):
    distance = (later - earlier) % SEQUENCE_MODULUS
    return 1 <= distance <= 32767


def sequence_distance(later, earlier):
    distance = (later - earlier) % SEQUENCE_MODULUS
    return distance - SEQUENCE_MODULUS if distance > 32767 else distance


def stamp(beam, position):
    """A test sample that names its beam and position and is never zero."""
    return (1 << 31) | ((beam & 0xF) << 22) | (position % POSITION_MODULUS)


def plan_entry(ports, length, guard):
    """ports: up to four (beam or None) in port order."""
    value = 0
    for port, beam in enumerate(ports):
        if beam is not None:
            value |= ((beam & 0xF) | 0x10) << (5 * port)
    value |= (length & 0xFFFF) << 20
    value |= (guard & 0xFFFF) << 36
    return value


def decode_entry(value):
    beams = [(value >> (5 * port)) & 0xF for port in range(4)]
    enables = [(value >> (5 * port + 4)) & 1 for port in range(4)]
    return beams, enables, (value >> 20) & 0xFFFF, (value >> 36) & 0xFFFF


def delay_window(length):
    """Lead limits in samples for a gap-free dwell of the given length."""
    return -(-54 * length // 100) + 6, 510


def boundary_edge(t1_ns, core_phase_ns=0.0):
    """Index of the core edge that is the hop boundary for tod edge T1 (zero-delay simulation)."""
    first = int((t1_ns - core_phase_ns) // CORE_PERIOD_NS) + 1
    return first + 3


# Beam sources

def beam_samples(beam, first_sequence, count, first_index=0, slot_every=None):
    """Samples of a well-formed stream: (iq, sequence, slot_start)."""
    samples = []
    for number in range(count):
        index = (first_index + number) % BLOCK_SAMPLES
        sequence = (first_sequence + (first_index + number) // BLOCK_SAMPLES) % SEQUENCE_MODULUS
        start = index == 0 and slot_every is not None and sequence % slot_every == 0
        samples.append((stamp(beam, sequence * BLOCK_SAMPLES + index), sequence, start))
    return samples


def nominal_offers(first_edge, count, rate=NOMINAL_BEAM_RATE):
    """Edges from which a source at the given rate offers each sample."""
    return [first_edge + int(number / rate) for number in range(count)]


def handshake(offers):
    """Transfer edges for a source that holds valid from each offer until it is taken.

    beam_ready at edge e is valid sampled at e - 2 and no transfer at e - 1.
    """
    transfers = []
    if not offers:
        return transfers
    edge = offers[0]
    waiting = 0
    valid_history = {}
    last_transfer = None
    while waiting < len(offers):
        valid = offers[waiting] <= edge
        valid_history[edge] = valid
        ready = valid_history.get(edge - 2, False) and last_transfer != edge - 1
        if valid and ready:
            transfers.append(edge)
            last_transfer = edge
            waiting += 1
        if waiting < len(offers) and not valid and offers[waiting] > edge + 1:
            edge = offers[waiting] - 1
            continue
        edge += 1
    return transfers


def schedule(samples, transfers):
    return [(edge, iq, sequence, start) for edge, (iq, sequence, start) in zip(transfers, samples)]


# Beam input and its share of the bank

@dataclass
class BlockRecord:
    words: int = 0
    cut: bool = False


class BeamChannel:
    """One beam input with its share of the bank: checks, packing and read status."""

    def __init__(self, beam):
        self.beam = beam
        self.reset()

    def reset(self):
        self.synced = False
        self.skipping = False
        self.have_block = False
        self.block_sequence = 0
        self.block_fill = 0
        self.lanes = []
        self.packed = None
        self.pending = None
        self.pending_age = 0
        self.restart_next = False
        self.last_transfer = None
        self.idle_from = 0
        self.stalled = False
        self.memory = {}
        self.records = {}
        self.writer_valid = False
        self.writer_block = 0
        self.writer_word = 0
        self.cut_count = 0
        self.missing_count = 0
        self.slot_starts = []

    # check stage, the edge after the transfer
    def check(self, edge, iq, sequence, start, pending_before):
        transfer = edge - 1
        stalled_then = self.stalled
        self.stalled = False
        self.idle_from = edge
        self.last_transfer = transfer

        step = (sequence - self.block_sequence) % SEQUENCE_MODULUS
        same = step == 0
        ahead = 1 <= step <= 32767
        in_sync = self.synced and not stalled_then
        block_done = self.block_fill >= BLOCK_SAMPLES
        begin = restart = append = error = cut = lose = skip = count_missing = False

        if not in_sync:
            begin = start or (self.have_block and not same and not stalled_then)
            restart = begin
            lose = not begin
        elif self.skipping:
            begin = ahead
            count_missing = ahead
            error = not same and not ahead
            lose = error
        elif same and not start and not block_done:
            append = True
        else:
            error = not (ahead and block_done)
            cut = not block_done
            begin = ahead
            count_missing = ahead
            skip = same
            lose = not same and not ahead

        cut_block = self.block_sequence
        if error:
            self.cut_count = min(self.cut_count + 1, 255)
        if count_missing:
            self.missing_count = min(self.missing_count + step - 1, 255)
            self.skip_records(cut_block, step)

        cancel = False
        if cut:
            cancel = self.pending is not None and self.pending["block"] == cut_block
            self.cut(cut_block)

        self.block_sequence = sequence
        self.have_block = True
        if begin:
            self.synced = True
            self.skipping = False
            self.block_fill = 1
            self.lanes = [iq]
            if restart:
                self.restart_next = True
            if start:
                self.slot_starts.append((transfer, sequence))
        elif append:
            self.block_fill += 1
            self.lanes.append(iq)
        if lose:
            self.synced = False
        if skip:
            self.skipping = True
        if cancel:
            self.pending = None
        if cut and self.packed is not None and self.packed["block"] == cut_block:
            self.packed = None

        if append and len(self.lanes) == WORD_SAMPLES:
            word = {"block": sequence, "word": (self.block_fill - 1) // WORD_SAMPLES,
                    "data": list(self.lanes), "restart": self.restart_next}
            self.lanes = []
            if not pending_before:
                self.pending = word
                self.pending_age = 0
                self.restart_next = False
            else:
                self.packed = word

    def advance_packer(self, pending_before):
        if self.packed is not None and not pending_before and self.pending is None:
            self.pending = self.packed
            self.pending["restart"] = self.pending["restart"] or self.restart_next
            self.restart_next = False
            self.pending_age = 0
            self.packed = None

    def skip_records(self, block, step):
        for offset in range(1, min(step, BUFFER_BLOCKS + 1)):
            self.records.pop((block + offset) % SEQUENCE_MODULUS, None)

    def cut(self, block):
        record = self.records.get(block)
        if record is not None:
            record.cut = True
        if self.writer_block == block:
            self.writer_block = (block + 1) % SEQUENCE_MODULUS
            self.writer_word = 0

    def write(self, word):
        block = word["block"]
        if word["restart"]:
            self.records = {}
            self.writer_valid = True
        if word["word"] == 0:
            self.records[block] = BlockRecord()
        record = self.records.setdefault(block, BlockRecord())
        record.words = word["word"] + 1
        self.memory[(block % BUFFER_BLOCKS, word["word"])] = (block, list(word["data"]))
        if word["word"] == BLOCK_WORDS - 1:
            self.writer_block = (block + 1) % SEQUENCE_MODULUS
            self.writer_word = 0
        else:
            self.writer_block = block
            self.writer_word = word["word"] + 1

    def tick_stall(self, edge):
        if not self.stalled and edge - self.idle_from >= STALL_CYCLES:
            self.stalled = True
        if self.stalled:
            self.writer_valid = False

    def status(self, block, word):
        if self.stalled or not self.writer_valid:
            return MISSING, None
        record = self.records.get(block)
        if record is not None and record.cut:
            return MISSING, None
        distance = sequence_distance(block, self.writer_block)
        if distance > 0:
            return NOT_YET, None
        if distance == 0:
            if word < self.writer_word:
                return PRESENT, self.word_data(block, word)
            return NOT_YET, None
        if -7 <= distance <= -1 and record is not None:
            return PRESENT, self.word_data(block, word)
        if distance == -8 and record is not None and record.words == BLOCK_WORDS and word >= self.writer_word:
            return PRESENT, self.word_data(block, word)
        return MISSING, None

    def word_data(self, block, word):
        stored = self.memory.get((block % BUFFER_BLOCKS, word))
        assert stored is not None and stored[0] == block, "status present without data"
        return stored[1]


# Output port and its reader

@dataclass
class Dwell:
    boundary: int
    beam: int
    position: int
    length: int
    guard: int
    first_edge: int = None
    samples: list = field(default_factory=list)
    edges: list = field(default_factory=list)
    finished: bool = False

    @property
    def latency(self):
        return None if self.first_edge is None else self.first_edge - self.boundary

    @property
    def data(self):
        return self.samples[:self.length]

    @property
    def gaps(self):
        if len(self.edges) < 2:
            return 0
        return self.edges[-1] - self.edges[0] + 1 - len(self.edges)


class Port:
    def __init__(self, index, depth):
        self.index = index
        self.depth = depth
        self.reset()

    def reset(self):
        self.request = None
        self.issue_word = 0
        self.issue_index = 0
        self.issue_left = 0
        self.credit = 0
        self.beam = 0
        self.tag = 0
        self.fifo = deque()
        self.active = False
        self.expected_index = 0
        self.data_left = 0
        self.guard_left = 0
        self.lane = 0
        self.first = False
        self.started = False
        self.single_word = False
        self.credit_return = 0
        self.retry = False
        self.retry_index = 0
        self.dwell = None
        self.trace = []
        self.retries = 0

    def start(self, command, tag, dwell):
        enable, beam, position, length, guard = command
        dwell_start = enable and length != 0
        lane = position % WORD_SAMPLES
        words = (lane + length + WORD_SAMPLES - 1) // WORD_SAMPLES if dwell_start else 0
        first_word = position // WORD_SAMPLES
        self.beam = beam
        self.tag = tag
        self.request = (first_word, 0) if dwell_start else None
        self.issue_word = first_word + 1
        self.issue_index = 1
        self.issue_left = max(words - 1, 0)
        self.credit = self.depth - (1 if dwell_start else 0)
        self.fifo.clear()
        self.active = dwell_start
        self.expected_index = 0
        self.data_left = length
        self.guard_left = guard
        self.lane = lane
        self.first = True
        self.started = False
        self.single_word = lane + length <= WORD_SAMPLES
        self.credit_return = 0
        self.retry = False
        self.dwell = dwell if dwell_start else None

    def step(self, edge, granted, response, boundary_command):
        """One edge. response: (tag, index, status, data) arriving at this edge."""
        expected_before = self.expected_index
        accept = drop = not_yet = False
        if response is not None:
            tag, index, response_status, response_data = response
            current = tag == self.tag
            expected = current and index == self.expected_index
            not_yet = expected and response_status == NOT_YET
            accept = expected and not not_yet
            drop = current and not accept

        playable = self.started or len(self.fifo) >= 2 or (len(self.fifo) > 0 and self.single_word)
        emit_data = self.active and self.data_left > 0 and playable and len(self.fifo) > 0
        emit_guard = self.active and self.data_left == 0 and self.guard_left > 0
        pop = emit_data and (self.lane == 3 or self.data_left == 1)

        # reader, on the values before this edge
        request_valid = self.request is not None
        slot_free = not request_valid or granted
        load = slot_free and self.issue_left > 0 and self.credit > 0
        unissued = request_valid and not granted
        credit_in = self.credit_return + (1 if self.retry and unissued else 0)

        if boundary_command is not None:
            command, tag, dwell = boundary_command
            self.trace.append((edge, 0, 0, 0))
            self.start(command, tag, dwell)
            return

        if self.retry:
            back = (self.issue_index - self.retry_index) % 8 or 8
            self.issue_left += back
            self.issue_word -= back
            self.issue_index = self.retry_index
            self.request = None
            self.credit += credit_in
        elif load:
            self.request = (self.issue_word, self.issue_index)
            self.issue_word += 1
            self.issue_index = (self.issue_index + 1) % 8
            self.issue_left -= 1
            self.credit += credit_in - 1
        else:
            if granted:
                self.request = None
            self.credit += credit_in

        # output register
        valid = emit_data or emit_guard
        value = 0
        if emit_data:
            head_status, head_data = self.fifo[0]
            value = head_data[self.lane] if head_status == PRESENT else 0
        self.trace.append((edge, int(valid), value, int(emit_data and self.first)))
        if valid and self.dwell is not None:
            if self.dwell.first_edge is None:
                self.dwell.first_edge = edge
            self.dwell.samples.append(value)
            self.dwell.edges.append(edge)
            if len(self.dwell.samples) == self.dwell.length + self.dwell.guard:
                self.dwell.finished = True

        if emit_data:
            self.data_left -= 1
            self.lane = (self.lane + 1) % WORD_SAMPLES
            self.first = False
            self.started = True
        if emit_guard:
            self.guard_left -= 1
        if pop:
            self.fifo.popleft()
        if accept:
            self.fifo.append((response_status, response_data))
            self.expected_index = (self.expected_index + 1) % 8
        if self.data_left == 0 and self.guard_left == 0:
            self.active = False

        self.credit_return = int(pop) + int(drop)
        self.retry_index = expected_before
        self.retry = not_yet
        self.retries += int(not_yet)


# Register ring node

class RingNode:
    def __init__(self):
        self.reset()

    def reset(self):
        self.frame_length_minus_one = 0
        self.reference_beam = 0
        self.blocks_per_slot = 0
        self.offsets = [0] * 16
        self.arm_request = False
        self.refused_writes = 0
        self.status_valid = False
        self.status = None
        self.plan_writes = []

    @property
    def arm_pending(self):
        swap_done = self.status_valid and self.status["swap_done"]
        return self.arm_request or swap_done or not self.status_valid

    def receive_status(self, status):
        self.status = dict(status)
        self.status_valid = True
        if status["swap_done"]:
            self.arm_request = False

    def config(self):
        return {"frame_length": self.frame_length_minus_one + 1,
                "reference_beam": self.reference_beam,
                "blocks_per_slot": self.blocks_per_slot or 1,
                "offsets": list(self.offsets),
                "arm_request": self.arm_request}

    def read(self, address):
        status = self.status if self.status_valid else None

        def field(name, default=0):
            return default if status is None else status[name]

        if address == 0x000:
            return IDENTITY
        if address == 0x001:
            return (self.blocks_per_slot << 12) | (self.reference_beam << 8) | self.frame_length_minus_one
        if address == 0x002:
            return int(self.arm_pending)
        if address == 0x003:
            return (field("swap_frame") << 16) | (int(self.status_valid) << 2) | \
                (int(self.arm_pending) << 1) | field("active_copy")
        if address == 0x004:
            return (field("slot") << 16) | field("frame_count")
        if address == 0x005:
            return field("tod_errors")
        if address == 0x006:
            return field("late_reference")
        if address == 0x007:
            return self.refused_writes
        if address == 0x008:
            return field("stalled")
        if 0x010 <= address <= 0x01F:
            return self.offsets[address & 0xF]
        if 0x020 <= address <= 0x02F:
            errors = field("beam_errors", None)
            return 0 if errors is None else errors[address & 0xF]
        return 0

    def write(self, address, data):
        """Returns 0 when done, 1 when refused."""
        plan = PLAN_BASE <= address <= PLAN_BASE + 0xFF
        if plan or address == 0x002:
            if self.arm_pending:
                if plan:
                    self.refused_writes = min(self.refused_writes + 1, 0xFFFF)
                return 1
            if plan:
                entry = (address - PLAN_BASE) >> 1
                half = address & 1
                active = self.status["active_copy"]
                self.plan_writes.append((1 - active, entry, half, data & 0xFFFFFFFF))
            elif data & 1:
                self.arm_request = True
            return 0
        if address == 0x001:
            self.frame_length_minus_one = data & 0x7F
            self.reference_beam = (data >> 8) & 0xF
            self.blocks_per_slot = (data >> 12) & 0xFFF
            return 0
        if 0x010 <= address <= 0x01F:
            self.offsets[address & 0xF] = data & 0x1FF
            return 0
        return 1

    def flit(self, valid, kind, hops, address, data):
        """One flit in, the flit that leaves two edges later."""
        if not valid:
            return (0, kind, hops, address, data)
        if kind >= 2:
            return (1, kind, hops, address, data)
        if hops != 0:
            return (1, kind, hops - 1, address, data)
        if kind == 1:
            return (1, 3, 0, address, self.read(address))
        return (1, 2, 0, address, self.write(address, data))


# The block

class Lemur:
    def __init__(self, depth=4):
        assert 3 <= depth <= 8
        self.depth = depth
        self.plan = [[0] * 128, [0] * 128]
        self.beams = [BeamChannel(beam) for beam in range(16)]
        self.ports = [Port(port, depth) for port in range(4)]
        self.ring = RingNode()
        self.transfers = {}
        self.boundaries = {}
        self.ring_actions = {}
        self.core_resets = []
        self.ring_resets = []
        self.dwells = [[] for _ in range(4)]
        self.ring_log = []
        self.boundary_log = []
        self.status_in_flight = None
        self.config_in_flight = None
        self.reset_sequencer()
        self.core_config = self.default_config()

    @staticmethod
    def default_config():
        return {"frame_length": 1, "reference_beam": 0, "blocks_per_slot": 1,
                "offsets": [0] * 16, "arm_request": False}

    def reset_sequencer(self):
        self.synced = False
        self.locked = False
        self.slot = 0
        self.frame_count = 0
        self.previous_sequence = 0
        self.reference_valid = False
        self.reference_sequence = 0
        self.entry = 0
        self.fetch_slot = 0
        self.swap_fetched = False
        self.active_copy = 0
        self.swap_done = False
        self.swap_frame = 0
        self.tod_errors = 0
        self.late_reference = 0
        self.tag = 0
        self.round_robin = [0] * 8
        self.responses = {}
        self.granted_reads = []
        self.commands_next = None
        self.fetch_at = None

    # stimulus
    def add_beam(self, beam, scheduled):
        for edge, iq, sequence, start in scheduled:
            assert (beam, edge) not in self.transfers
            self.transfers[(beam, edge)] = (iq, sequence, start)

    def add_boundary(self, edge, slot, frame=None):
        if frame is None:
            frame = slot == 0
        self.boundaries[edge] = (slot, int(frame))

    def add_frames(self, first_edge, slot_cycles, frame_length, count, first_slot=0):
        slot = first_slot
        for number in range(count):
            self.add_boundary(first_edge + number * slot_cycles, slot)
            slot = (slot + 1) % frame_length

    def ring_write(self, edge, address, data):
        self.ring_actions.setdefault(edge, []).append(("write", address, data))

    def ring_read(self, edge, address):
        self.ring_actions.setdefault(edge, []).append(("read", address, 0))

    def configure(self, frame_length=1, reference_beam=0, blocks_per_slot=1, offsets=None):
        """Registers as they stand after reset and setup, before edge 0."""
        self.ring.frame_length_minus_one = frame_length - 1
        self.ring.reference_beam = reference_beam
        self.ring.blocks_per_slot = blocks_per_slot
        if offsets is not None:
            self.ring.offsets = list(offsets)
        self.core_config = self.ring.config()
        self.ring.receive_status(self.status_snapshot())

    def load_plan(self, copy, entries):
        for index, value in enumerate(entries):
            self.plan[copy][index] = value

    def reset_core(self, low_edge, high_edge):
        self.core_resets.append((low_edge, high_edge))

    def reset_ring(self, edge):
        self.ring_resets.append(edge)

    # status and configuration crossings
    def status_snapshot(self):
        return {"active_copy": self.active_copy, "swap_done": self.swap_done,
                "swap_frame": self.swap_frame, "frame_count": self.frame_count & 0xFFFF,
                "slot": self.slot, "tod_errors": self.tod_errors,
                "late_reference": self.late_reference,
                "stalled": sum(int(beam.stalled) << number for number, beam in enumerate(self.beams)),
                "beam_errors": [(beam.missing_count << 8) | beam.cut_count for beam in self.beams]}

    def in_core_reset(self, edge):
        return any(low + 3 <= edge <= high + 2 for low, high in self.core_resets)

    # one edge
    def step(self, edge):
        core_reset = self.in_core_reset(edge)

        if edge in self.ring_resets:
            self.ring.reset()
        self.crossings(edge, core_reset)
        for action, address, data in self.ring_actions.get(edge, []):
            if action == "write":
                result = self.ring.write(address, data)
            else:
                result = self.ring.read(address)
            self.ring_log.append((edge, action, address, data, result))
            for copy, entry, half, value in self.ring.plan_writes:
                shift = 32 * half
                kept = self.plan[copy][entry] & ~(0xFFFFFFFF << shift)
                self.plan[copy][entry] = kept | (value << shift)
            self.ring.plan_writes = []

        if core_reset:
            for beam in self.beams:
                beam.reset()
                beam.idle_from = edge
            for port in self.ports:
                port.reset()
                port.trace.append((edge, 0, 0, 0))
            self.reset_sequencer()
            self.core_config = self.default_config()
            return

        pending_before = [beam.pending is not None for beam in self.beams]
        grants = self.arbitrate(edge)

        for beam in self.beams:
            transfer = self.transfers.get((beam.beam, edge - 1))
            if transfer is not None:
                beam.check(edge, *transfer, pending_before[beam.beam])
            beam.advance_packer(pending_before[beam.beam])
            beam.tick_stall(edge)

        commands = self.commands_next
        self.commands_next = self.sequencer(edge)

        for port in self.ports:
            response = self.responses.pop((port.index, edge), None)
            command = commands[port.index] if commands else None
            port.step(edge, grants.get(port.index, False), response, command)
        self.answer_reads()

    def arbitrate(self, edge):
        grants = {}
        for bank in range(8):
            readers = [port for port in self.ports
                       if port.request is not None and port.beam >> 1 == bank]
            pair = [self.beams[2 * bank], self.beams[2 * bank + 1]]
            if not readers and pair[0].pending is None and pair[1].pending is None:
                continue
            pending = [beam.pending is not None for beam in pair]
            select = 1 if pending[1] and (not pending[0] or pair[1].pending_age > pair[0].pending_age) else 0
            wanted = pending[0] or pending[1]
            urgent = wanted and pair[select].pending_age >= 2
            take_write = wanted and (urgent or not readers)
            take_read = bool(readers) and not urgent

            for side, beam in enumerate(pair):
                if not pending[side]:
                    beam.pending_age = 0
                elif take_write and side == select:
                    beam.pending_age = 0
                else:
                    beam.pending_age = min(beam.pending_age + 1, 3)

            if take_write:
                pair[select].write(pair[select].pending)
                pair[select].pending = None
            if take_read:
                masked = [port for port in readers if port.index >= self.round_robin[bank]]
                chosen = min(masked or readers, key=lambda port: port.index)
                self.round_robin[bank] = chosen.index + 1
                grants[chosen.index] = True
                self.granted_reads.append((edge, chosen.index, chosen.beam, chosen.tag, chosen.request))
        return grants

    def answer_reads(self):
        for edge, port, beam, tag, request in self.granted_reads:
            word_address, index = request
            block = (word_address // BLOCK_WORDS) % SEQUENCE_MODULUS
            word = word_address % BLOCK_WORDS
            status, data = self.beams[beam].status(block, word)
            self.responses[(port, edge + 2)] = (tag, index, status, data)
        self.granted_reads = []

    def crossings(self, edge, core_reset):
        if edge % SNAPSHOT_PERIOD == 0 and not core_reset:
            self.status_in_flight = (edge + SNAPSHOT_AGE, self.status_snapshot())
        landing = self.status_in_flight
        if landing is not None and landing[0] == edge:
            self.ring.receive_status(landing[1])
            self.status_in_flight = None
        if edge % SNAPSHOT_PERIOD == SNAPSHOT_AGE:
            self.config_in_flight = (edge + SNAPSHOT_AGE, self.ring.config())
        landing = self.config_in_flight
        if landing is not None and landing[0] == edge and not core_reset:
            self.core_config = landing[1]
            self.config_in_flight = None

    def sequencer(self, edge):
        config = self.core_config
        if not config["arm_request"]:
            self.swap_done = False

        for beam in (self.beams[config["reference_beam"]],):
            while beam.slot_starts and beam.slot_starts[0][0] <= edge - 6:
                self.reference_sequence = beam.slot_starts.pop(0)[1]
                self.reference_valid = True
        for beam in self.beams:
            if beam.beam != config["reference_beam"]:
                beam.slot_starts = [item for item in beam.slot_starts if item[0] > edge - 6]

        commands = None
        if edge in self.boundaries:
            slot, frame = self.boundaries[edge]
            take = self.reference_valid and (not self.locked or sequence_ahead(self.reference_sequence,
                                                                                   self.previous_sequence))
            self.locked = self.locked or take
            if take:
                sequence = self.reference_sequence
            else:
                sequence = (self.previous_sequence + config["blocks_per_slot"]) % SEQUENCE_MODULUS
                self.late_reference = min(self.late_reference + 1, 0xFFFF)
            mismatch = slot != self.fetch_slot or frame != int(self.fetch_slot == 0)
            idle = not self.synced or mismatch
            if self.synced and mismatch:
                self.tod_errors = min(self.tod_errors + 1, 0xFFFF)
            self.slot = (slot & 0x7F) if idle else self.fetch_slot
            if self.slot == 0:
                self.frame_count = (self.frame_count + 1) & 0xFFFF
            if self.swap_fetched:
                self.active_copy ^= 1
                self.swap_done = True
                self.swap_frame = self.frame_count
            self.synced = True
            self.previous_sequence = sequence
            self.tag ^= 1

            beams, enables, length, guard = decode_entry(self.entry)
            commands = []
            for port in range(4):
                enable = bool(enables[port]) and length != 0 and not idle
                beam = beams[port]
                position = (sequence * BLOCK_SAMPLES + config["offsets"][beam]) % POSITION_MODULUS
                dwell = Dwell(edge, beam, position, length, guard) if enable else None
                if dwell is not None:
                    self.dwells[port].append(dwell)
                commands.append(((enable, beam, position, length, guard), self.tag, dwell))
            self.boundary_log.append({"edge": edge, "slot": self.slot, "sequence": sequence,
                                      "idle": idle, "copy": self.active_copy, "entry": self.entry})
            self.fetch_at = edge + 1

        if self.fetch_at == edge:
            last = self.slot >= config["frame_length"] - 1
            following = 0 if last else self.slot + 1
            swap = last and config["arm_request"] and not self.swap_done
            copy = self.active_copy ^ int(swap)
            self.entry = self.plan[copy][following]
            self.fetch_slot = following
            self.swap_fetched = swap
            self.fetch_at = None
        return commands

    def run(self, last_edge, first_edge=0):
        for edge in range(first_edge, last_edge + 1):
            self.step(edge)
        return self

    # results
    def trace(self, port):
        return self.ports[port].trace

    def hop_latency(self, exclude_conflict=True):
        worst = None
        for port in range(4):
            for dwell in self.dwells[port]:
                if dwell.latency is None:
                    continue
                if exclude_conflict and self.conflicted(port, dwell):
                    continue
                worst = dwell.latency if worst is None else max(worst, dwell.latency)
        return worst

    def conflicted(self, port, dwell):
        for other in range(4):
            if other == port:
                continue
            for candidate in self.dwells[other]:
                if candidate.boundary == dwell.boundary and candidate.beam >> 1 == dwell.beam >> 1:
                    return True
        return False


def expected_samples(beam, position, length, guard, missing=()):
    """Samples of a dwell on a stamped stream, with words listed in missing as zero."""
    values = []
    for number in range(length):
        sample_position = (position + number) % POSITION_MODULUS
        word = sample_position // WORD_SAMPLES
        values.append(0 if word in missing else stamp(beam, sample_position))
    return values + [0] * guard
