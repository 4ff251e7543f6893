# Stateful counter stage reference model

from collections import Counter, deque
from dataclasses import dataclass, field

INDICES = 192
PIPES = 4
LATENCY = 6
FIFO_DEPTH = 4

COUNT = 0
ADD = 1
MAX = 2
READ = 3

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1

OKAY = 0
SLVERR = 2

CTRL = 0x00
STATUS = 0x04
OP_SELECT = 0x08
EPOCH = 0x0C
ERRORS = 0x10
CONFIG = 0x14
SCAN_PROGRESS = 0x18

FLIP = 1
SCAN = 2
ABORT = 4

REFUSED_BIT = 4
ABORTED_BIT = 5

OP_SELECT_RESET = 0xE4E4E4E4
CONFIG_VALUE = INDICES | PIPES << 16 | LATENCY << 20 | FIFO_DEPTH << 24

# The block sets a range error bit a few cycles after the request is sampled,
# and the specification leaves the exact edge open, so a read that falls inside
# this window is not judged on that bit.
RANGE_EVENT_WINDOW = 8

# A scan may clear scan_busy as soon as its last index has been read into the
# FIFOs, which can be this many beats before the end of the packet. Commands
# judged on scan_busy inside that window take the block's own answer.
BUSY_MARGIN_BEATS = 2 * (FIFO_DEPTH + 4)


def apply_function(function, value, operand):
    if function == COUNT:
        packets = ((value >> 40) + 1) & MASK24
        octets = ((value & MASK40) + operand) & MASK40
        return packets << 40 | octets
    if function == ADD:
        return (value + operand) & MASK64
    if function == MAX:
        return max(value, operand)
    return value


def translate(op_select, pipe, op):
    return (op_select >> (8 * pipe + 2 * op)) & 3


def snapshot_beats(snapshot, indices):
    beats = []
    for index in range(indices):
        beats.append((snapshot[1][index] << 64 | snapshot[0][index], False))
        beats.append((snapshot[3][index] << 64 | snapshot[2][index], False))
    data, _ = beats[-1]
    beats[-1] = (data, True)
    return beats


@dataclass
class Request:
    valid: bool = False
    index: int = 0
    op: int = 0
    operand: int = 0


@dataclass
class Beat:
    first: int
    accepted: int | None
    data: int
    last: bool


@dataclass
class Write:
    address: int
    data: int
    strobe: int
    response_edge: int
    observed: int | None = None
    expected: int | None = None
    free: bool = False


@dataclass
class Read:
    address: int
    accept_edge: int
    expected: int = 0
    mask: int = MASK32
    response: int = OKAY
    bounds: list = field(default_factory=list)


@dataclass
class Packet:
    start: int
    snapshot: list
    observed: list
    abort_edge: int | None = None
    beats: list | None = None
    sent: bool = True
    free: bool = False

    def close_edge(self):
        for beat in self.observed:
            if beat.last:
                return None if beat.accepted is None else beat.accepted + 1
        return None

    def presented_before(self, edge):
        return [beat for beat in self.observed if beat.first <= edge - 1]


class StickyBit:

    def __init__(self):
        self.events = []
        self.clears = []

    def set(self, earliest, latest):
        self.events.append((earliest, latest))

    def clear(self, edge):
        self.clears.append(edge)

    def value(self, edge):
        """Return (value, known) as a read accepted at edge sees it."""
        earlier = [clear for clear in self.clears if clear < edge]
        cleared = max(earlier) if earlier else -(1 << 62)
        certain = False
        possible = False
        for earliest, latest in self.events:
            if earliest >= edge or latest < cleared:
                continue
            possible = True
            if earliest >= cleared and latest < edge:
                certain = True
        if certain:
            return 1, True
        return 0, not possible


class SraStage:

    def __init__(self, indices=INDICES):
        self.indices = indices
        self.counters = [[0] * indices for _ in range(PIPES)]
        self.snapshot = [[0] * indices for _ in range(PIPES)]
        self.op_select = OP_SELECT_RESET
        self.epoch = 0
        self.flip_edges = []
        self.errors = [StickyBit() for _ in range(6)]
        self.packets = []
        self.stages = [deque([(False, 0)] * (LATENCY - 1)) for _ in range(PIPES)]
        self.free_outcomes = []
        self.stats = Counter()
        self.progress_low = [0] * PIPES
        self.progress_high = [0] * PIPES
        self.progress_reading = False
        self.sampled = [False] * PIPES

    # update pipes

    def sample(self, edge, requests):
        """Take the requests of cycle edge - 1 and return the port outputs of cycle edge."""
        outputs = []
        for pipe, request in enumerate(requests):
            entry = (False, 0)
            if request.valid:
                entry = (True, self.update(edge, pipe, request))
            stage = self.stages[pipe]
            stage.appendleft(entry)
            outputs.append(stage.pop())
        return outputs

    def update(self, edge, pipe, request):
        if request.index >= self.indices:
            self.errors[pipe].set(edge, edge + RANGE_EVENT_WINDOW)
            return 0
        function = translate(self.op_select, pipe, request.op)
        value = apply_function(function, self.counters[pipe][request.index], request.operand)
        self.stats[function] += 1
        if function == COUNT and value & MASK40 < request.operand:
            self.stats["wrap"] += 1
        self.counters[pipe][request.index] = value
        return value

    # scan and stream state

    def current_packet(self):
        return self.packets[-1] if self.packets else None

    def scan_busy(self, edge):
        """Return scan_busy before edge as 1, 0 or None when the specification leaves it open."""
        packet = self.current_packet()
        if packet is None or packet.start >= edge:
            return 0
        if packet.abort_edge is not None and packet.abort_edge < edge:
            return 0
        close = packet.close_edge()
        if close is not None and close < edge - 1:
            return 0

        # the last index is read once its first beat is presented
        presented = len(packet.presented_before(edge - 1))
        if presented > 2 * self.indices - 2:
            return 0
        if presented < 2 * self.indices - BUSY_MARGIN_BEATS:
            return 1
        return None

    def packet_open(self, edge):
        """Return packet_open before edge as 1, 0 or None near its edges."""
        packet = self.current_packet()
        if packet is None or not packet.observed:
            return 0
        first = packet.observed[0].first
        close = packet.close_edge()
        if first > edge + 1:
            return 0
        if close is not None and close < edge - 2:
            return 0
        if first <= edge - 3 and (close is None or close > edge + 2):
            return 1
        return None

    def flip_draining(self, edge):
        """Return the drain state that a command performed at edge is judged on."""
        # The drain covers the six cycles that begin at the flip edge F, and a
        # command at edge E sees cycle E - 1, so FLIPs at F + 1 to F + 6 are refused.
        if not self.flip_edges:
            return 0
        return int(edge - self.flip_edges[-1] <= LATENCY)

    def draining_seen(self, edge):
        """Return STATUS.flip_draining as a read accepted at edge sees it."""
        if not self.flip_edges:
            return 0
        cycle = edge - 1 - self.flip_edges[-1]
        if 1 <= cycle <= LATENCY - 2:
            return 1
        if -1 <= cycle <= LATENCY + 1:
            return None
        return 0

    # scan progress

    def count_progress(self, edge, requests):
        """Count the scan reads that edge may issue; requests are the ones sampled at edge."""
        # A cycle that begins with no request sampled lets a read be issued at the
        # edge that ends it, once a flip's drain is over. While the scan runs, a
        # pipe stays within its buffer depth of the indices presented.
        if self.progress_reading:
            for pipe in range(PIPES):
                if not self.sampled[pipe] and not self.flip_draining(edge):
                    self.progress_high[pipe] = min(self.progress_high[pipe] + 1, self.indices)
            ceiling = self.progress_floor(edge + 1) + FIFO_DEPTH
            self.progress_high = [min(high, ceiling) for high in self.progress_high]
        self.sampled = [request.valid for request in requests]

    def progress_floor(self, edge):
        """Return the indices whose first beat was presented before edge."""
        packet = self.current_packet()
        if packet is None:
            return 0
        floor = 0
        for number, beat in enumerate(packet.observed[:2 * self.indices]):
            if beat.first > edge - 1:
                break
            if packet.abort_edge is not None and beat.first > packet.abort_edge - 1:
                break
            floor = number // 2 + 1
        return floor

    def read_progress(self, read):
        """Judge SCAN_PROGRESS: exact bytes where low and high bounds meet, bounds elsewhere."""
        floor = self.progress_floor(read.accept_edge)
        read.expected = 0
        read.mask = 0
        read.bounds = []
        for pipe in range(PIPES):
            low = max(self.progress_low[pipe], floor)
            high = self.progress_high[pipe]
            if low == high:
                read.expected |= low << 8 * pipe
                read.mask |= 0xFF << 8 * pipe
            else:
                read.bounds.append((pipe, low, high))

        # take the count from the block's answer where it lies within the bounds
        seen = getattr(read, "seen", None)
        if seen is None or seen[1] != OKAY:
            return
        for pipe in range(PIPES):
            value = seen[0] >> 8 * pipe & 0xFF
            if max(self.progress_low[pipe], floor) <= value <= self.progress_high[pipe]:
                self.progress_low[pipe] = value
                self.progress_high[pipe] = value

    # commands

    def write(self, write, observed_packets):
        """Perform a write at its own edge and set write.expected (None when free)."""
        address = write.address & 0xFC
        if address == OP_SELECT:
            for byte in range(4):
                if write.strobe >> byte & 1:
                    mask = 0xFF << 8 * byte
                    self.op_select = self.op_select & ~mask | write.data & mask
            write.expected = OKAY
        elif address == ERRORS:
            if write.strobe & 1:
                for bit in range(6):
                    if write.data >> bit & 1:
                        self.errors[bit].clear(write.response_edge - 1)
            write.expected = OKAY
        elif address == CTRL:
            self.command(write, observed_packets)
        else:
            write.expected = SLVERR

    def command(self, write, observed_packets):
        edge = write.response_edge - 1
        commands = write.data & 7 if write.strobe & 1 else 0
        if commands == 0:
            write.expected = OKAY
            return

        # judge the whole write
        reasons = []
        if commands & FLIP:
            reasons.append(self.scan_busy(edge))
            reasons.append(self.flip_draining(edge))
        if commands & SCAN:
            reasons.append(self.scan_busy(edge))
            reasons.append(self.packet_open(edge))
        if 1 in reasons:
            refused = True
        elif None in reasons:
            refused = write.observed != OKAY
            write.free = True
            self.free_outcomes.append(f"CTRL {commands:#x} at edge {edge}: outcome taken from the block")
        else:
            refused = False
        write.expected = None if write.free else (SLVERR if refused else OKAY)
        if refused:
            self.errors[REFUSED_BIT].set(edge, edge)
            self.stats["refused"] += 1
            return

        # perform in order
        if commands & ABORT:
            self.abort(edge)
            self.progress_reading = False
        if commands & FLIP:
            self.epoch = (self.epoch + 1) & MASK32
            self.flip_edges.append(edge)
            self.snapshot = [list(row) for row in self.counters]
        if commands & SCAN:
            sent = sum(1 for packet in self.packets if packet.sent)
            observed = observed_packets[sent] if sent < len(observed_packets) else []
            snapshot = [list(row) for row in self.snapshot]
            packet = Packet(start=edge, snapshot=snapshot, observed=observed)
            packet.beats = snapshot_beats(snapshot, self.indices)
            self.packets.append(packet)
            self.stats["full"] += 1
            self.progress_low = [0] * PIPES
            self.progress_high = [0] * PIPES
            self.progress_reading = True

    def abort(self, edge):
        packet = self.current_packet()
        if packet is None or packet.abort_edge is not None:
            self.stats["abort-idle"] += 1
            return
        close = packet.close_edge()
        if close is not None and close <= edge:
            self.stats["abort-idle"] += 1
            return
        presented = packet.presented_before(edge)
        last_first = 2 * self.indices - 2
        if len(presented) > last_first:
            self.stats["abort-after-last"] += 1
            return

        # take the block's answer where scan_busy may already be clear
        if len(presented) >= 2 * self.indices - BUSY_MARGIN_BEATS:
            packet.free = True
            self.free_outcomes.append(f"ABORT at edge {edge} near the end of the scan: packet form taken from the block")
            if len(packet.observed) == 2 * self.indices:
                self.stats["abort-after-last"] += 1
                return

        # allow a real beat that appears at the abort edge itself
        following = packet.observed[len(presented):len(presented) + 1]
        if following and following[0].first == edge and not following[0].last:
            presented = presented + following
            packet.free = True
            self.free_outcomes.append(f"ABORT at edge {edge}: beat presented at the abort edge kept")

        packet.abort_edge = edge
        self.errors[ABORTED_BIT].set(edge, edge)
        self.stats["full"] -= 1
        self.stats["abort-short" if presented else "abort-before-beat"] += 1
        if not presented:
            packet.beats = []
            packet.observed = []
            packet.sent = False
            return
        kept = packet.beats[:len(presented)]
        kept = [(data, False) for data, _ in kept]
        packet.beats = kept + [(0, True)]

    # register reads

    def read(self, read):
        address = read.address & 0xFC
        edge = read.accept_edge
        read.mask = MASK32
        read.response = OKAY
        if address == CTRL:
            read.expected = 0
        elif address == STATUS:
            value = 0
            mask = MASK32
            for bit, state in ((0, self.scan_busy(edge)), (1, self.draining_seen(edge)), (2, 0), (3, self.packet_open(edge))):
                if state is None:
                    mask &= ~(1 << bit)
                elif state:
                    value |= 1 << bit
            read.expected = value
            read.mask = mask
        elif address == OP_SELECT:
            read.expected = self.op_select
        elif address == EPOCH:
            read.expected = self.epoch
        elif address == ERRORS:
            value = 0
            mask = MASK32
            for bit, sticky in enumerate(self.errors):
                state, known = sticky.value(edge)
                if not known:
                    mask &= ~(1 << bit)
                value |= state << bit
            read.expected = value
            read.mask = mask
        elif address == CONFIG:
            read.expected = CONFIG_VALUE
        elif address == SCAN_PROGRESS:
            self.read_progress(read)
        else:
            read.expected = 0
            read.response = SLVERR


@dataclass
class Prediction:
    responses: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    free_outcomes: list = field(default_factory=list)
    model: SraStage | None = None


def replay(cycles, writes, reads, observed_packets, indices=INDICES):
    """Run the model over a trace.

    cycles is one list of PIPES Request objects per clk_core cycle, starting at
    cycle 0 (the first cycle after the core reset). writes and reads carry the
    edges that the block's AXI4-Lite slave chose, since the specification times
    every register effect from those edges. observed_packets holds the beats the
    block presented, which decide the outcome of an ABORT and bound SCAN_PROGRESS.
    A read that carries the block's answer in read.seen fixes the scan progress
    count where the bounds leave it open.
    """
    model = SraStage(indices)
    prediction = Prediction(writes=writes, reads=reads)

    # index register traffic by edge
    selects = {}
    commands = {}
    for write in writes:
        if write.address & 0xFC == OP_SELECT:
            selects.setdefault(write.response_edge, []).append(write)
        else:
            commands.setdefault(write.response_edge - 1, []).append(write)
    accepts = {}
    for read in reads:
        accepts.setdefault(read.accept_edge, []).append(read)
    last_edge = max([len(cycles) + LATENCY] + [write.response_edge for write in writes] + [read.accept_edge for read in reads])

    # step every edge
    idle = [Request() for _ in range(PIPES)]
    for edge in range(1, last_edge + 1):
        for write in selects.get(edge, []):
            model.write(write, observed_packets)
        for read in accepts.get(edge, []):
            model.read(read)
        requests = cycles[edge - 1] if edge - 1 < len(cycles) else idle
        outputs = model.sample(edge, requests)
        for pipe, (valid, result) in enumerate(outputs):
            if valid:
                prediction.responses.append((pipe, edge, result))
        model.count_progress(edge, requests)
        for write in commands.get(edge, []):
            model.write(write, observed_packets)

    prediction.packets = model.packets
    prediction.free_outcomes = model.free_outcomes
    prediction.model = model
    return prediction
