# ============================================================================
# taranto_dsa_model.py: bit-exact reference model of taranto_dsa
# ============================================================================

import math
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

LANES = 3
CAMERAS = 6
ANCHORS = 4
HEADS = 8
LEVELS = 4
POINTS = 4
GROUPS = 4
CHANNELS = 32
SAMPLES = HEADS * LEVELS * POINTS

QUERY_BEATS = 21
START_CODE = 0xA7
W_THRESHOLD = 4096
OUTPUT_BEATS = 16
OUTPUT_SHIFT = 1

WINDOW_WIDTH = 8
WINDOW_HEIGHT = 4
BANK_ROWS = 256

ID_VALUE = 0x7D5A0101
ADDR_ID = 0x000
ADDR_STATUS = 0x001
ADDR_COMMIT = 0x002
ADDR_WINDOW_BASE = 0x004
ADDR_LEVEL = 0x008
ADDR_MATRIX = 0x040
RING_LATENCY = 3
DONE_BIT = 1 << 22
WRITE_BIT = 1 << 23
HOPS_LSB = 24

STATUS_PENDING = 1 << 0
STATUS_DROPPED = 1 << 1
STATUS_WRITTEN = 1 << 2
STATUS_COPY_VALID = 1 << 3
STATUS_PACKET_DROPPED = 1 << 4

# bank parity derivative
ID_PARITY = 0x7D5A0201
ADDR_PARITY_INJECT = 0x00C
ADDR_PARITY_COUNT = 0x010
ADDR_PARITY_FIRST = 0x011
STATUS_PARITY = 1 << 5
PARITY_COUNT_MAX = 255
QUERY_NUMBERS = 1 << 16


def word_cycles(lanes=LANES):
    return -(-8 // lanes)


def conflict_free_cycles(hits, lanes=LANES):
    return hits * 256 * word_cycles(lanes)


# ----------------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def rhe_shift(value, shift):
    """Divide by 2**shift, rounding half to even (value may be negative)."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def get_field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Exp table and softmax
# ----------------------------------------------------------------------------

EXP_TABLE = [round(65535 * math.exp(-d / 8)) for d in range(128)]


def exp_entry(distance):
    return EXP_TABLE[distance] if distance < 128 else 0


def softmax(logits):
    """16 signed INT8 logits of one head to 16 UQ0.8 weights."""
    top = max(logits)
    exps = [exp_entry(top - x) for x in logits]
    total = sum(exps)
    recip = (1 << 32) // total
    return [min(255, rhe_shift(e * recip, 24)) for e in exps]


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass
class Config:
    base_x: int = 0
    base_y: int = 0
    width: list = field(default_factory=lambda: [0] * LEVELS)
    height: list = field(default_factory=lambda: [0] * LEVELS)
    matrix: list = field(default_factory=lambda: [[[0] * 4 for _ in range(3)] for _ in range(CAMERAS)])
    inject: int = 0

    def copy(self):
        return Config(self.base_x, self.base_y, list(self.width), list(self.height),
                      [[list(row) for row in cam] for cam in self.matrix], self.inject)

    def registers(self, parity=False):
        """Register address to value, as the ring reads them back."""
        regs = {ADDR_WINDOW_BASE: (self.base_x & 0xFFFF) | ((self.base_y & 0xFFFF) << 16)}
        if parity:
            regs[ADDR_PARITY_INJECT] = self.inject & 0xF
        for level in range(LEVELS):
            regs[ADDR_LEVEL + level] = (self.width[level] & 0xFF) | ((self.height[level] & 0xFF) << 8)
        for cam in range(CAMERAS):
            for row in range(3):
                for col in range(4):
                    regs[matrix_address(cam, row, col)] = self.matrix[cam][row][col] & 0xFFFF
        return regs

    @staticmethod
    def from_registers(regs):
        cfg = Config()
        base = regs.get(ADDR_WINDOW_BASE, 0)
        cfg.base_x = signed(base, 16)
        cfg.base_y = signed(base >> 16, 16)
        for level in range(LEVELS):
            value = regs.get(ADDR_LEVEL + level, 0)
            cfg.width[level] = value & 0xFF
            cfg.height[level] = (value >> 8) & 0xFF
        for cam in range(CAMERAS):
            for row in range(3):
                for col in range(4):
                    cfg.matrix[cam][row][col] = signed(regs.get(matrix_address(cam, row, col), 0), 16)
        cfg.inject = regs.get(ADDR_PARITY_INJECT, 0) & 0xF
        return cfg


def matrix_address(cam, row, col):
    return ADDR_MATRIX + 16 * cam + 4 * row + col


# ----------------------------------------------------------------------------
# Query beats
# ----------------------------------------------------------------------------

@dataclass
class Query:
    ref_x: int
    ref_y: int
    z: list
    buffer: int
    load: int
    last_use: bool
    offsets: list                 # 128 (dx, dy)
    logits: list                  # 128 signed INT8
    reserved: int = 0             # header bits [247:102]

    def beats(self):
        header = (self.ref_x & 0xFFFF) | ((self.ref_y & 0xFFFF) << 16)
        for anchor in range(ANCHORS):
            header |= (self.z[anchor] & 0xFFFF) << (32 + 16 * anchor)
        header |= (self.buffer & 1) << 96
        header |= (self.load & 0xF) << 97
        header |= int(self.last_use) << 101
        header |= (self.reserved & ((1 << 146) - 1)) << 102
        header |= START_CODE << 248
        beats = [header]
        for beat in range(16):
            word = 0
            for i in range(8):
                dx, dy = self.offsets[8 * beat + i]
                word |= ((dx & 0xFFFF) | ((dy & 0xFFFF) << 16)) << (32 * i)
            beats.append(word)
        for beat in range(4):
            word = 0
            for i in range(32):
                word |= (self.logits[32 * beat + i] & 0xFF) << (8 * i)
            beats.append(word)
        return beats

    @staticmethod
    def from_beats(beats):
        header = beats[0]
        z = [signed(header >> (32 + 16 * a), 16) for a in range(ANCHORS)]
        offsets = []
        for p in range(SAMPLES):
            word = get_field(beats[1 + p // 8], 32 * (p % 8), 32)
            offsets.append((signed(word, 16), signed(word >> 16, 16)))
        logits = [signed(get_field(beats[17 + p // 32], 8 * (p % 32), 8), 8) for p in range(SAMPLES)]
        return Query(signed(header, 16), signed(header >> 16, 16), z, get_field(header, 96, 1),
                     get_field(header, 97, 4), bool(get_field(header, 101, 1)), offsets, logits,
                     get_field(header, 102, 146))


def point_index(head, level, point):
    return 16 * head + 4 * level + point


# ----------------------------------------------------------------------------
# Query framing
# ----------------------------------------------------------------------------

class Ingest:
    """Framing of the query stream. Yields the beat lists of accepted queries."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = "idle"
        self.beats = []

    def beat(self, data, last):
        """Take one transferred beat. Returns the 21 beats of a complete query, or None."""
        if self.state == "idle":
            if (data >> 248) & 0xFF == START_CODE:
                if last:
                    return None
                self.state = "query"
                self.beats = [data]
            elif not last:
                self.state = "discard"
            return None
        if self.state == "discard":
            if last:
                self.state = "idle"
            return None
        index = len(self.beats)
        self.beats.append(data)
        if last:
            self.state = "idle"
            return self.beats if index == QUERY_BEATS - 1 else None
        if index == QUERY_BEATS - 1:
            self.state = "discard"
        return None


# ----------------------------------------------------------------------------
# Projection
# ----------------------------------------------------------------------------

@dataclass
class Anchor:
    w: int
    wvalid: bool
    u: int
    v: int
    hit: bool


def project_anchor(cfg, cam, x, y, z):
    acc = []
    for row in range(3):
        m = cfg.matrix[cam][row]
        acc.append(m[0] * x + m[1] * y + m[2] * z + m[3] * 256)
    big_x, big_y, w = acc
    wvalid = w > W_THRESHOLD
    if wvalid:
        recip = (1 << 40) // w
        assert recip < (1 << 28)
        u = sat16((big_x * recip) >> 36)
        v = sat16((big_y * recip) >> 36)
    else:
        u = v = 0
    hit = wvalid and 0 <= u < 16 * cfg.width[0] and 0 <= v < 16 * cfg.height[0]
    return Anchor(w, wvalid, u, v, hit)


def project(cfg, query):
    """Anchors of every camera, and the kept cameras in ascending order."""
    anchors = [[project_anchor(cfg, cam, query.ref_x, query.ref_y, query.z[a]) for a in range(ANCHORS)]
               for cam in range(CAMERAS)]
    kept = [cam for cam in range(CAMERAS) if any(an.hit for an in anchors[cam])]
    return anchors, kept


# ----------------------------------------------------------------------------
# Window buffers and feature banks
# ----------------------------------------------------------------------------

@dataclass
class Slot:
    camera: int = 0
    valid: bool = False
    origin_x: list = field(default_factory=lambda: [0] * LEVELS)
    origin_y: list = field(default_factory=lambda: [0] * LEVELS)
    reserved: int = 0


@dataclass
class Descriptor:
    buffer: int
    load: int
    slots: list
    addr_reserved: int = 0        # fill_addr[7:4], ignored

    def beat(self):
        data = 0
        for s, slot in enumerate(self.slots):
            word = (slot.camera & 7) | (int(slot.valid) << 3) | ((slot.reserved & 0xFFF) << 4)
            for level in range(LEVELS):
                word |= (slot.origin_x[level] & 0xFFF) << (24 * level + 16)
                word |= (slot.origin_y[level] & 0xFFF) << (24 * level + 28)
            data |= word << (128 * s)
        addr = ((self.buffer & 1) << 8) | ((self.addr_reserved & 0xF) << 4) | (self.load & 0xF)
        return addr, data

    @staticmethod
    def from_beat(addr, data):
        slots = []
        for s in range(2):
            word = get_field(data, 128 * s, 128)
            slot = Slot(word & 7, bool((word >> 3) & 1),
                        [signed(word >> (24 * l + 16), 12) for l in range(LEVELS)],
                        [signed(word >> (24 * l + 28), 12) for l in range(LEVELS)],
                        get_field(word, 4, 12))
            slots.append(slot)
        return Descriptor((addr >> 8) & 1, addr & 0xF, slots, (addr >> 4) & 0xF)


def window_origin(origin, base, level):
    return signed(origin + (base >> level), 16)


def data_address(buffer, slot, level, group, qy, qx):
    return (buffer << 8) | (slot << 7) | (level << 5) | (group << 3) | (qy << 2) | qx


def split_data_address(addr):
    return ((addr >> 7) & 1, (addr >> 5) & 3, (addr >> 3) & 3, (addr >> 2) & 1, addr & 3)


def bank_location(buffer, slot, level, group, wx, wy):
    """(half, column, row) of a window-relative pixel's channel group word."""
    column = 2 * (wy & 1) + (wx & 1)
    half = slot ^ (level & 1) ^ ((level >> 1) & 1) ^ ((wx >> 1) & 1) ^ ((wy >> 1) & 1)
    row = (buffer << 7) | (slot << 6) | (level << 4) | (group << 2) | ((wx >> 2) & 1) << 1 | ((wx >> 1) & 1)
    return half, column, row


def bank_number(half, column):
    return 2 * column + half


class FeatureBanks:
    """The eight 256 x 64 feature banks, written by fill beats.
    planted holds, for each written word, the injection mask of the load that wrote it."""

    def __init__(self):
        self.words = {}
        self.planted = {}

    def clear(self):
        self.words = {}
        self.planted = {}

    def write_beat(self, buffer, addr, data, inject=0):
        slot, level, group, qy, qx = split_data_address(addr)
        for w in range(4):
            wx = 2 * qx + (w & 1)
            wy = 2 * qy + (w >> 1)
            key = bank_location(buffer, slot, level, group, wx, wy)
            self.words[key] = get_field(data, 64 * w, 64)
            self.planted[key] = inject & 0xF

    def read(self, buffer, slot, level, group, wx, wy):
        key = bank_location(buffer, slot, level, group, wx, wy)
        if key not in self.words:
            raise KeyError("read of a feature word that was never written: buffer %d slot %d level %d "
                           "group %d pixel (%d, %d)" % (buffer, slot, level, group, wx, wy))
        return self.words[key]


@dataclass
class Window:
    """State of one buffer holding a complete load."""
    buffer: int
    load: int
    slots: list                   # Slot with origins as given
    origin_x: list                # [slot][level], base applied
    origin_y: list
    banks: dict                   # snapshot of the bank words of this buffer
    planted: dict = field(default_factory=dict)   # injection mask of each of those words

    def slot_of(self, camera):
        for s in range(2):
            if self.slots[s].valid and self.slots[s].camera == camera:
                return s
        return None


class FillIngest:
    """Content side of the fill stream: open load, bank writes and completed loads."""

    def __init__(self):
        self.banks = FeatureBanks()
        self.reset()

    def reset(self):
        self.open = None
        self.completed = []
        self.abandoned = []
        self.events = []
        self.banks.clear()

    def beat(self, desc, last, addr, data, base_x, base_y, inject=0):
        """Take one fill beat. Returns the Window when the beat completes a load.
        inject is the compute copy's injection mask, taken at a descriptor."""
        if desc:
            descriptor = Descriptor.from_beat(addr, data)
            self.events.append(("desc", descriptor.buffer, descriptor.load, bool(last)))
            if self.open is not None:
                self.abandoned.append((self.open.buffer, self.open.load))
                self._forget(self.open.buffer)
            self.open = descriptor
            self.open_base = (base_x, base_y)
            self.open_inject = inject & 0xF
            self._forget(descriptor.buffer)
            done = None
        elif self.open is None:
            return None
        else:
            self.banks.write_beat(self.open.buffer, addr, data, self.open_inject)
            if last:
                self.events.append(("last",))
            done = None
        if last and self.open is not None:
            d = self.open
            bx, by = self.open_base
            window = Window(d.buffer, d.load, d.slots,
                            [[window_origin(d.slots[s].origin_x[l], bx, l) for l in range(LEVELS)] for s in range(2)],
                            [[window_origin(d.slots[s].origin_y[l], by, l) for l in range(LEVELS)] for s in range(2)],
                            {k: v for k, v in self.banks.words.items() if k[2] >> 7 == d.buffer},
                            {k: v for k, v in self.banks.planted.items() if k[2] >> 7 == d.buffer})
            self.completed.append(window)
            self.open = None
            done = window
        return done

    def _forget(self, buffer):
        # Words of a buffer whose load restarts are treated as unknown, so the
        # model refuses any read that the new load does not cover.
        self.banks.words = {k: v for k, v in self.banks.words.items() if k[2] >> 7 != buffer}
        self.banks.planted = {k: v for k, v in self.banks.planted.items() if k[2] >> 7 != buffer}


# ----------------------------------------------------------------------------
# Sampling
# ----------------------------------------------------------------------------

@dataclass
class SampleStats:
    corner_ties: int = 0
    output_ties_even: int = 0
    output_ties_odd: int = 0
    saturated_high: int = 0
    saturated_low: int = 0
    largest: int = 0
    valid_corners: int = 0
    invalid_corners: int = 0
    bank_reads: list = field(default_factory=list)   # per port, per word: set of (half, column)
    word_reads: list = field(default_factory=lambda: [[], []])   # per port, per word: [(half, column, row)]


def bilinear(fx, fy):
    return [(16 - fx) * (16 - fy), fx * (16 - fy), (16 - fx) * fy, fx * fy]


def corner_weight(weight, bil, stats=None):
    product = weight * bil
    if stats is not None and product & 255 == 128:
        stats.corner_ties += 1
    return rhe_shift(product, 8)


def head_samples(cfg, query, anchors, kept, window, head, weights, stats):
    """24-bit channel sums of one head, and the bank locations of each word read."""
    acc = [0] * CHANNELS
    reads = []
    for cam in kept:
        slot = window.slot_of(cam) if window is not None else None
        for level in range(LEVELS):
            for point in range(POINTS):
                p = point_index(head, level, point)
                anchor = anchors[cam][point]
                dx, dy = query.offsets[p]
                px = anchor.u + dx
                py = anchor.v + dy
                sx = px >> level
                sy = py >> level
                x0, fx = sx >> 4, sx & 15
                y0, fy = sy >> 4, sy & 15
                bil = bilinear(fx, fy)
                corners = [(x0, y0), (x0 + 1, y0), (x0, y0 + 1), (x0 + 1, y0 + 1)]
                found = []
                for j, (x, y) in enumerate(corners):
                    ok = anchor.wvalid and 0 <= x < cfg.width[level] and 0 <= y < cfg.height[level]
                    ok = ok and slot is not None
                    if ok:
                        wx = x - window.origin_x[slot][level]
                        wy = y - window.origin_y[slot][level]
                        ok = 0 <= wx < WINDOW_WIDTH and 0 <= wy < WINDOW_HEIGHT
                    if ok:
                        found.append((j, wx, wy))
                        stats.valid_corners += 1
                    else:
                        stats.invalid_corners += 1
                cws = [corner_weight(weights[4 * level + point], b, stats) for b in bil]
                for group in range(GROUPS):
                    locs = set()
                    keys = []
                    for j, wx, wy in found:
                        half, column, row = bank_location(window.buffer, slot, level, group, wx, wy)
                        locs.add((half, column))
                        keys.append((half, column, row))
                        word = window.banks[(half, column, row)] if (half, column, row) in window.banks else None
                        if word is None:
                            raise KeyError("sample reads a feature word that its load did not write: camera %d "
                                           "slot %d level %d group %d pixel (%d, %d)" % (cam, slot, level, group, wx, wy))
                        for i in range(8):
                            acc[8 * group + i] += cws[j] * signed(word >> (8 * i), 8)
                    reads.append(locs)
                    if keys:
                        stats.word_reads[head & 1].append(sorted(keys, key=lambda k: bank_number(k[0], k[1])))
    for value in acc:
        assert -(1 << 23) <= value < (1 << 23)
    return acc, reads


def output_value(acc, stats=None):
    half = 1 << (OUTPUT_SHIFT - 1)
    rounded = rhe_shift(acc, OUTPUT_SHIFT)
    if stats is not None:
        if acc & (2 * half - 1) == half:
            if (acc >> OUTPUT_SHIFT) & 1:
                stats.output_ties_odd += 1
            else:
                stats.output_ties_even += 1
        if rounded > 32767:
            stats.saturated_high += 1
        if rounded < -32768:
            stats.saturated_low += 1
        stats.largest = max(stats.largest, abs(rounded))
    return sat16(rounded)


def head_weights(query, head):
    return softmax(query.logits[16 * head:16 * head + 16])


def sample_query(cfg, query, window, stats=None):
    """The 16 output beats of one query: list of (data, hits, last)."""
    if stats is None:
        stats = SampleStats()
    anchors, kept = project(cfg, query)
    results = []
    port_reads = [[], []]
    stats.word_reads = [[], []]
    for head in range(HEADS):
        weights = head_weights(query, head)
        acc, reads = head_samples(cfg, query, anchors, kept, window, head, weights, stats)
        port_reads[head & 1].append(reads)
        results.append([output_value(a, stats) for a in acc])
    stats.bank_reads = port_reads
    beats = []
    for j in range(OUTPUT_BEATS):
        values = results[j // 2][16 * (j % 2):16 * (j % 2) + 16]
        data = 0
        for i, value in enumerate(values):
            data |= (value & 0xFFFF) << (16 * i)
        beats.append((data, len(kept), j == OUTPUT_BEATS - 1))
    return beats


def lockstep_collisions(stats):
    """Words at which both ports, walking in lockstep, want a common bank."""
    count = 0
    for head_pair in range(HEADS // 2):
        even = [w for w in stats.bank_reads[0][head_pair]]
        odd = [w for w in stats.bank_reads[1][head_pair]]
        for a, b in zip(even, odd):
            if a & b:
                count += 1
    return count


# ----------------------------------------------------------------------------
# Bank parity
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class ParityRead:
    """A bank read of a word that its load planted, so erroneous in the load's masked groups."""
    query: int
    port: int
    bank: int
    row: int
    groups: int

    def record(self):
        """The read as PARITY_FIRST holds it."""
        return (self.row | (self.bank << 8) | (self.port << 11) | (self.groups << 12)
                | ((self.query % QUERY_NUMBERS) << 16))


def planted_reads(cfg, query, window, number):
    """Erroneous reads of one query, numbered as given, in each port's sampling order.
    The four corners of a word are read in one cycle and listed in ascending bank
    number. The specification fixes no order between the two ports' reads."""
    stats = SampleStats()
    sample_query(cfg, query, window, stats)
    ports = [[], []]
    for port in range(2):
        for word in stats.word_reads[port]:
            for half, column, row in word:
                groups = window.planted.get((half, column, row), 0)
                if groups:
                    ports[port].append(ParityRead(number, port, bank_number(half, column), row, groups))
    return ports


class ParityState:
    """Error flag, saturating error count and first-error record of the compute domain."""

    def __init__(self, flag=False, count=0, first=None):
        self.flag = flag
        self.count = count
        self.first = first

    def clear(self):
        self.flag = False
        self.count = 0
        self.first = None

    def copy(self):
        return ParityState(self.flag, self.count, self.first)

    def is_clear(self):
        return not self.flag and self.count == 0

    def __eq__(self, other):
        return isinstance(other, ParityState) and self.registers() == other.registers()

    def __repr__(self):
        return "ParityState(flag=%d, count=%d, first=%s)" % (self.flag, self.count, self.first)

    def edge(self, reads=(), clear=False):
        """One clk edge: a clear taken at it, and the erroneous reads of that cycle, which
        each count. An empty record takes the lowest port's read, and within a port the
        lowest bank number's."""
        if clear:
            self.clear()
        for read in sorted(reads, key=lambda r: (r.port, r.bank)):
            if not self.flag:
                self.flag = True
                self.first = read
            self.count = min(PARITY_COUNT_MAX, self.count + 1)

    def take(self, reads):
        """Reads in a known order, one edge each."""
        for read in reads:
            self.edge([read])

    def registers(self):
        """STATUS bit 5, PARITY_COUNT and PARITY_FIRST."""
        return (STATUS_PARITY if self.flag else 0, self.count, self.first.record() if self.flag else 0)


def after_ports(state, ports):
    """Every state that the reads of both ports can leave. The flag and the count do not
    depend on how the ports interleave; an empty record takes the first read of either."""
    firsts = [reads[0] for reads in ports if reads] if not state.flag else [state.first]
    total = sum(len(reads) for reads in ports)
    if not total:
        return [state.copy()]
    count = min(PARITY_COUNT_MAX, state.count + total)
    return [ParityState(True, count, first) for first in firsts]


def after_clear(reads):
    """Every state that a clear leaves when it meets an ordered list of reads: the clear
    falls before read k for some k from 0 to len(reads), and reads k onwards follow it."""
    states = []
    for k in range(len(reads) + 1):
        state = ParityState()
        state.take(reads[k:])
        states.append(state)
    return states


# ----------------------------------------------------------------------------
# Load ordering
# ----------------------------------------------------------------------------

class LoadResolver:
    """Matches queries to the completed loads of their buffer under the ordering rules."""

    def __init__(self, windows):
        self.loads = [[w for w in windows if w.buffer == b] for b in range(2)]
        self.position = [0, 0]

    def window_for(self, query):
        b = query.buffer
        if self.position[b] >= len(self.loads[b]):
            raise ValueError("query on buffer %d load %d has no load to wait for" % (b, query.load))
        window = self.loads[b][self.position[b]]
        if window.load != query.load:
            raise ValueError("query names load %d but buffer %d gets load %d next" % (query.load, b, window.load))
        if query.last_use:
            self.position[b] += 1
        return window


def naming_order(queries):
    """(buffer, load) in the order in which the query stream first names each use of a buffer."""
    order = []
    in_use = [None, None]
    for query in queries:
        b = query.buffer
        if in_use[b] is None:
            order.append((b, query.load))
            in_use[b] = query.load
        if query.last_use:
            in_use[b] = None
    return order


class BufferStates:
    """Empty, loading or holding, and released, of both window buffers."""

    def __init__(self):
        self.held = [None, None]
        self.loading = [False, False]
        self.released = [True, True]
        self.open = None

    def descriptor(self, buffer, load, last):
        """A descriptor at the head of the fill queue. Returns False while it must wait."""
        if self.open is not None:
            self.loading[self.open[0]] = False
            self.released[self.open[0]] = True
            self.open = None
        if not self.released[buffer]:
            return False
        self.released[buffer] = False
        self.held[buffer] = None
        self.loading[buffer] = True
        self.open = (buffer, load)
        if last:
            self.complete()
        return True

    def complete(self):
        if self.open is not None:
            buffer, load = self.open
            self.loading[buffer] = False
            self.held[buffer] = load
            self.open = None

    def can_sample(self, buffer, load):
        return self.held[buffer] == load

    def finished(self, buffer, last_use):
        if last_use:
            self.held[buffer] = None
            self.released[buffer] = True


def stream_progress(queries, events):
    """Run both streams as far as the ordering rules let them, ignoring time.
    Returns the number of queries that sampled and of fill events taken."""
    states = BufferStates()
    qi = fi = 0
    moved = True
    while moved:
        moved = False
        if fi < len(events):
            event = events[fi]
            if event[0] == "desc":
                if states.descriptor(event[1], event[2], event[3]):
                    fi += 1
                    moved = True
            else:
                states.complete()
                fi += 1
                moved = True
        if qi < len(queries):
            query = queries[qi]
            if states.can_sample(query.buffer, query.load):
                states.finished(query.buffer, query.last_use)
                qi += 1
                moved = True
    return qi, fi


# ----------------------------------------------------------------------------
# Ring node
# ----------------------------------------------------------------------------

def ring_header(addr, write, hops=0, done=False, reserved=0):
    return ((addr & 0xFFF) | ((reserved & 0x3FF) << 12) | (int(done) << 22) | (int(write) << 23)
            | ((hops & 0xFF) << HOPS_LSB))


def is_config_address(addr, parity=False):
    if parity and addr == ADDR_PARITY_INJECT:
        return True
    if addr == ADDR_WINDOW_BASE or ADDR_LEVEL <= addr < ADDR_LEVEL + LEVELS:
        return True
    offset = addr - ADDR_MATRIX
    return 0 <= offset < 16 * CAMERAS and offset % 16 < 12


def register_mask(addr):
    if addr == ADDR_PARITY_INJECT:
        return 0xF
    if addr == ADDR_WINDOW_BASE:
        return 0xFFFFFFFF
    if ADDR_LEVEL <= addr < ADDR_LEVEL + LEVELS:
        return 0xFFFF
    return 0xFFFF


class RingRegisters:
    """Ring-domain registers. Bits whose value depends on crossing timing are tracked as unknown.
    With parity, errors is the compute domain's error state and view the snapshot that
    the ring reads, or None while it may be either side of a change."""

    def __init__(self, parity=False):
        self.parity = parity
        self.errors = ParityState() if parity else None
        self.view = ParityState() if parity else None
        self.reset()
        self.copy_valid = None

    def reset(self):
        self.config = {}
        self.pending = False
        self.dropped = False
        self.written = False
        self.packet_dropped = False
        self.request = False
        self.snapshot = None
        # The snapshot is reloaded after the reset, so it reads the kept state, or 0
        # before the reload; only a clear state reads the same either way.
        if self.parity and not self.errors.is_clear():
            self.view = None

    def errors_changed(self):
        """The compute domain's state moved; reads are unknown until settle()."""
        if self.view != self.errors:
            self.view = None

    def settle(self):
        """Enough ring cycles have passed for reads to see the compute domain's state."""
        self.view = self.errors.copy()

    def config_value(self, addr):
        return self.config.get(addr, 0)

    def read(self, addr):
        """(value, mask of known bits)."""
        if addr == ADDR_ID:
            return (ID_PARITY if self.parity else ID_VALUE), 0xFFFFFFFF
        if addr == ADDR_STATUS:
            value = int(bool(self.pending)) | (int(self.dropped) << 1) | (int(self.written) << 2)
            value |= int(self.packet_dropped) << 4
            mask = 0xFFFFFFFF
            if self.pending is None:
                mask &= ~STATUS_PENDING
            if self.copy_valid is None:
                mask &= ~STATUS_COPY_VALID
            elif self.copy_valid:
                value |= STATUS_COPY_VALID
            if self.parity:
                if self.view is None:
                    mask &= ~STATUS_PARITY
                else:
                    value |= self.view.registers()[0]
            return value, mask & 0xFFFFFFFF
        if is_config_address(addr, self.parity):
            return self.config_value(addr), 0xFFFFFFFF
        if self.parity and addr in (ADDR_PARITY_COUNT, ADDR_PARITY_FIRST):
            if self.view is None:
                return 0, 0
            return self.view.registers()[1 if addr == ADDR_PARITY_COUNT else 2], 0xFFFFFFFF
        return 0, 0xFFFFFFFF

    def write(self, addr, data):
        if addr == ADDR_STATUS:
            if data & STATUS_DROPPED:
                self.dropped = False
            if data & STATUS_PACKET_DROPPED:
                self.packet_dropped = False
            if self.parity and data & STATUS_PARITY:
                self.errors.clear()
                self.errors_changed()
        elif addr == ADDR_COMMIT:
            self.pending = True
            self.written = False
            self.request = True
            self.snapshot = Config.from_registers(self.config)
        elif is_config_address(addr, self.parity):
            if self.request:
                self.dropped = True
            else:
                self.config[addr] = data & register_mask(addr)
                self.written = True

    def drop_packet(self):
        self.packet_dropped = True

    def update(self, write=None, drop=False):
        """One cycle's changes. The write goes first, so a drop wins over a clearing write."""
        if write is not None:
            self.write(*write)
        if drop:
            self.drop_packet()

    def commit_done(self):
        """The copy has been taken and the acknowledge seen."""
        self.pending = False
        self.request = False
        return self.snapshot


@dataclass
class RingCycle:
    valid: bool
    word: int
    rst_n: bool = True


@dataclass
class RingExpect:
    valid: bool
    word: int = 0
    mask: int = 0xFFFFFFFF
    dontcare: bool = False


class RingNode:
    """Cycle model of the node: packets, 3-cycle latency, resets."""

    def __init__(self, registers):
        self.regs = registers
        self.run = []
        self.discard = False
        self.in_reset = False
        self.reset_cycle = None
        self.release_cycle = None
        self.cycle = 0
        self.outputs = {}

    def step(self, item):
        """Take one input cycle; returns the expectations this input makes on ring_out at cycle + 3."""
        t = self.cycle
        self.cycle += 1
        if not item.rst_n:
            if not self.in_reset:
                self.in_reset = True
                self.reset_cycle = t
                self.regs.reset()
                self.run = []
                # outputs of the last few inputs may or may not leave
                for source in range(t - 2, t + 2):
                    self.outputs[source + RING_LATENCY] = RingExpect(False, dontcare=True)
            return
        if self.in_reset:
            self.in_reset = False
            self.release_cycle = t
            self.discard = True
        # The internal release comes two or three cycles after the port, so
        # input before then is ignored and discarding runs to the next idle.
        if self.release_cycle is not None and t < self.release_cycle + 3:
            self.discard = True
            return
        if self.discard:
            if not item.valid:
                self.discard = False
            return
        if item.valid:
            self.run.append((t, item.word))
            return
        # A run is judged at its closing idle cycle, after the node has decided
        # on its first word, but no read or write can fall between the two.
        run, self.run = self.run, []
        if not run:
            return
        if len(run) != 2:
            self.regs.update(drop=True)
            return
        (t0, header), (t1, data) = run
        addr = header & 0xFFF
        hops = (header >> HOPS_LSB) & 0xFF
        if header & DONE_BIT:
            self._emit(t0, header)
            self._emit(t1, data)
            return
        if hops != 0:
            self._emit(t0, header - (1 << HOPS_LSB))
            self._emit(t1, data)
            return
        if header & WRITE_BIT:
            self.regs.update(write=(addr, data))
            self._emit(t0, header | DONE_BIT)
            self._emit(t1, data)
        else:
            value, mask = self.regs.read(addr)
            self._emit(t0, header | DONE_BIT)
            self._emit(t1, value, mask)

    def _emit(self, t_in, word, mask=0xFFFFFFFF):
        due = t_in + RING_LATENCY
        if due in self.outputs and self.outputs[due].dontcare:
            return
        self.outputs[due] = RingExpect(True, word, mask)

    def expectation(self, due):
        return self.outputs.get(due, RingExpect(False))
