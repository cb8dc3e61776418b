from dataclasses import dataclass, field

# SIZES
COORD_BITS = 21
COEF_BITS = 22
EVAL_BITS = 44
PUSH_BITS = 31
ID_BITS = 28
PACKET_BITS = 527
BEAT_BITS = 264

BIN_SHIFT = 14                # 64 px of 256 units
BLOCK_SHIFT = 15              # 2x2 bins
BIN_SIZE = 1 << BIN_SHIFT
BLOCK_SIZE = 1 << BLOCK_SHIFT
GRID_BINS = 32
GRID_BLOCKS = 16
NUM_BINS = GRID_BINS * GRID_BINS
NUM_SLICES = 8
SIZE_LIMIT = 1 << 16          # line half-width and point half-size, exclusive

# PRIMITIVE TYPES
TRIANGLE = 0
LINE = 1
POINT = 2
RESERVED = 3

# COVERAGE
NONE = 0
PARTIAL = 1
FULL = 2

# REGISTERS
REG_CTRL = 0x000
REG_STATUS = 0x004
REG_SCISSOR = 0x008
REG_STRIDE_LOG2 = 0x00C
REG_LIST_BASE_LO = 0x010
REG_LIST_BASE_HI = 0x014
REG_PATTERN = 0x040
READ_ONLY = (0x020, 0x024, 0x028, 0x02C, 0x030, 0x034, 0x038)

STATUS_OVERFLOW = 1 << 2
STATUS_PRIM_ERROR = 1 << 3

SCISSOR_RESET = 0x1F1F0000
PATTERN_RESET = 0x80808080
STRIDE_RESET = 10


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), (value, bits)
    return value & ((1 << bits) - 1)


# REGISTER FILE

@dataclass
class Registers:
    scissor: int = SCISSOR_RESET
    stride_log2: int = STRIDE_RESET
    list_base: int = 0
    patterns: list = field(default_factory=lambda: [PATTERN_RESET] * 16)

    def write(self, addr, data):
        """Apply one APB write and return PSLVERR."""
        data &= 0xFFFFFFFF
        if addr == REG_SCISSOR:
            self.scissor = data & 0x1F1F1F1F
        elif addr == REG_STRIDE_LOG2:
            if not 5 <= (data & 0x1F) <= 20 or data >> 5:
                return True
            self.stride_log2 = data & 0x1F
        elif addr == REG_LIST_BASE_LO:
            self.list_base = (self.list_base & ~0xFFFFFFFF) | (data & 0xFFFFFFF0)
        elif addr == REG_LIST_BASE_HI:
            self.list_base = (self.list_base & 0xFFFFFFFF) | ((data & 0xFF) << 32)
        elif REG_PATTERN <= addr < REG_PATTERN + 64 and addr % 4 == 0:
            self.patterns[(addr - REG_PATTERN) // 4] = data
        elif addr in (REG_CTRL, REG_STATUS):
            raise ValueError("register 0x%03x has no place in a configuration" % addr)
        elif addr not in READ_ONLY:
            return True
        return False

    def copy(self):
        return Registers(self.scissor, self.stride_log2, self.list_base, list(self.patterns))


def scissor_word(x_min, y_min, x_max, y_max):
    return x_min | (y_min << 8) | (x_max << 16) | (y_max << 24)


def pattern_word(x_min, x_max, y_min, y_max):
    return x_min | (x_max << 8) | (y_min << 16) | (y_max << 24)


def pattern_fields(word):
    return word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0xFF, (word >> 24) & 0xFF


# LINK WORD

@dataclass
class Primitive:
    vertices: list            # three (x, y) in units
    prim_id: int
    ptype: int
    pattern: int


def pack_link(vertices, prim_id, ptype, pattern):
    word = 0
    position = 0
    for x, y in vertices:
        word |= to_unsigned(x, COORD_BITS) << position
        word |= to_unsigned(y, COORD_BITS) << (position + COORD_BITS)
        position += 2 * COORD_BITS
    word |= (prim_id & ((1 << ID_BITS) - 1)) << 126
    word |= (ptype & 3) << 154
    word |= (pattern & 15) << 156
    return word


def unpack_link(word):
    fields = [to_signed(word >> (COORD_BITS * i), COORD_BITS) for i in range(6)]
    vertices = [(fields[0], fields[1]), (fields[2], fields[3]), (fields[4], fields[5])]
    return Primitive(vertices, (word >> 126) & ((1 << ID_BITS) - 1), (word >> 154) & 3, (word >> 156) & 15)


# EDGE SETUP

@dataclass
class Packet:
    edges: list               # four (a, b, e0, p)
    bx_min: int
    bx_max: int
    by_min: int
    by_max: int
    prim_id: int
    ptype: int
    flush: int = 0

    def origin(self):
        return (self.bx_min >> 1) << BLOCK_SHIFT, (self.by_min >> 1) << BLOCK_SHIFT


@dataclass
class SetupResult:
    packet: Packet = None
    dropped: bool = False
    error: bool = False


def edge_through(p, q):
    return p[1] - q[1], q[0] - p[0], p[0] * q[1] - q[0] * p[1]


def line_edges(s, t, w):
    a, b, c = edge_through(s, t)
    x_major = abs(t[0] - s[0]) >= abs(t[1] - s[1])
    m = abs(b) if x_major else abs(a)
    edges = [(a, b, c + m * w), (-a, -b, -c + m * w)]
    if x_major:
        edges.append((1, 0, w - min(s[0], t[0])))
        edges.append((-1, 0, max(s[0], t[0]) + w))
    else:
        edges.append((0, 1, w - min(s[1], t[1])))
        edges.append((0, -1, max(s[1], t[1]) + w))
    return edges


def line_extent(s, t, w):
    # The end edges sit w beyond the endpoints along the major axis, where the
    # centre line has moved by up to w on the minor axis, so that axis takes 2w.
    x_major = abs(t[0] - s[0]) >= abs(t[1] - s[1])
    wx = w if x_major else 2 * w
    wy = 2 * w if x_major else w
    return (min(s[0], t[0]) - wx, max(s[0], t[0]) + wx, min(s[1], t[1]) - wy, max(s[1], t[1]) + wy)


def zero_area_ends(vertices):
    xs = [v[0] for v in vertices]
    ys = [v[1] for v in vertices]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    coords = [v[axis] for v in vertices]
    if min(coords) == max(coords):
        return vertices[0], vertices[1]
    return vertices[coords.index(min(coords))], vertices[coords.index(max(coords))]


def triangle_edges(vertices):
    v0, v1, v2 = vertices
    edges = [edge_through(v1, v2), edge_through(v2, v0), edge_through(v0, v1)]
    a, b, c = edges[2]
    area = a * v2[0] + b * v2[1] + c
    if area == 0:
        s, t = zero_area_ends(vertices)
        return line_edges(s, t, 0)
    if area < 0:
        edges = [(-a, -b, -c) for a, b, c in edges]
    return edges + [(0, 0, 1)]


def point_edges(centre, h):
    x0, y0 = centre
    return [(1, 0, h - x0), (-1, 0, x0 + h), (0, 1, h - y0), (0, -1, y0 + h)]


def push_out(a, b, pattern):
    x_min, x_max, y_min, y_max = pattern_fields(pattern)
    dx = x_max - 256 if a > 0 else x_min
    dy = y_max - 256 if b > 0 else y_min
    return a * dx + b * dy


def clip_box(extent, scissor):
    x_lo, x_hi, y_lo, y_hi = extent
    sc_xmin = scissor & 0x1F
    sc_ymin = (scissor >> 8) & 0x1F
    sc_xmax = (scissor >> 16) & 0x1F
    sc_ymax = (scissor >> 24) & 0x1F
    bx_min = max(x_lo >> BIN_SHIFT, sc_xmin, 0)
    bx_max = min(x_hi >> BIN_SHIFT, sc_xmax, GRID_BINS - 1)
    by_min = max(y_lo >> BIN_SHIFT, sc_ymin, 0)
    by_max = min(y_hi >> BIN_SHIFT, sc_ymax, GRID_BINS - 1)
    if bx_min > bx_max or by_min > by_max:
        return None
    return bx_min, bx_max, by_min, by_max


def setup(word, regs):
    prim = unpack_link(word)
    v = prim.vertices

    # type decode and size checks
    if prim.ptype == RESERVED:
        return SetupResult(dropped=True)
    if prim.ptype == TRIANGLE:
        edges = triangle_edges(v)
        xs = [p[0] for p in v]
        ys = [p[1] for p in v]
        extent = (min(xs), max(xs), min(ys), max(ys))
    elif prim.ptype == LINE:
        w = v[2][0]
        if not 0 <= w < SIZE_LIMIT:
            return SetupResult(dropped=True, error=True)
        edges = line_edges(v[0], v[1], w)
        extent = line_extent(v[0], v[1], w)
    else:
        h = v[1][0]
        if not 0 <= h < SIZE_LIMIT:
            return SetupResult(dropped=True, error=True)
        edges = point_edges(v[0], h)
        extent = (v[0][0] - h, v[0][0] + h, v[0][1] - h, v[0][1] + h)

    # box in bins
    box = clip_box(extent, regs.scissor)
    if box is None:
        return SetupResult(dropped=True)

    # start values at the first block corner
    pattern = regs.patterns[prim.pattern]
    x0 = (box[0] >> 1) << BLOCK_SHIFT
    y0 = (box[2] >> 1) << BLOCK_SHIFT
    packet_edges = []
    for a, b, c in edges:
        packet_edges.append((a, b, a * x0 + b * y0 + c, push_out(a, b, pattern)))
    return SetupResult(Packet(packet_edges, *box, prim.prim_id, prim.ptype))


# PACKET BITS

def packet_bits(packet):
    """Packed packet_t of the shared package (first member at the MSB)."""
    bits = 0
    for index, (a, b, e0, p) in enumerate(packet.edges):
        edge = to_unsigned(a, COEF_BITS)
        edge = (edge << COEF_BITS) | to_unsigned(b, COEF_BITS)
        edge = (edge << EVAL_BITS) | to_unsigned(e0, EVAL_BITS)
        edge = (edge << PUSH_BITS) | to_unsigned(p, PUSH_BITS)
        bits |= edge << (119 * index)
    bits |= packet.bx_min << 476
    bits |= packet.bx_max << 481
    bits |= packet.by_min << 486
    bits |= packet.by_max << 491
    bits |= packet.prim_id << 496
    bits |= packet.ptype << 524
    bits |= packet.flush << 526
    return bits


def flush_packet_bits():
    return 1 << 526


def packet_beats(bits):
    return bits & ((1 << BEAT_BITS) - 1), bits >> BEAT_BITS


def setup_packet_bits(word, regs):
    """Packet bits of one link word, or None when setup drops it."""
    result = setup(word, regs)
    return None if result.dropped else packet_bits(result.packet)


# WALK AND CLASSIFICATION

def evaluate(packet, edge, x, y):
    a, b, e0, _ = edge
    x0, y0 = packet.origin()
    return e0 + a * (x - x0) + b * (y - y0)


def first_owned(start, phase, period):
    return start + (phase - start) % period


def block_outside(packet, c, r):
    for edge in packet.edges:
        a, b, _, p = edge
        if a > 0:
            continue
        x = c << BLOCK_SHIFT
        y = (r << BLOCK_SHIFT) + (BLOCK_SIZE if b > 0 else 0)
        if evaluate(packet, edge, x, y) + p < 0:
            return True
    return False


def walk(packet, slice_id):
    """Blocks issued by one slice, in issue order."""
    kx0, kx1 = packet.bx_min >> 1, packet.bx_max >> 1
    ky0, ky1 = packet.by_min >> 1, packet.by_max >> 1
    c0 = first_owned(kx0, slice_id % 4, 4)
    r0 = first_owned(ky0, slice_id // 4, 2)
    issued = []
    if c0 > kx1 or r0 > ky1:
        return issued
    for r in range(r0, ky1 + 1, 2):
        c = c0
        while True:
            issued.append((c, r))
            if c + 4 > kx1 or block_outside(packet, c, r):
                break
            c += 4
    return issued


def owner(kx, ky):
    return (kx % 4) + 4 * (ky % 2)


def local_block(kx, ky):
    return ((ky >> 1) << 2) | (kx >> 2)


def block_bins(c, r):
    return [(2 * c + b % 2, 2 * r + b // 2) for b in range(4)]


def classify_bin(packet, bx, by):
    if not (packet.bx_min <= bx <= packet.bx_max and packet.by_min <= by <= packet.by_max):
        return NONE
    x0 = bx << BIN_SHIFT
    y0 = by << BIN_SHIFT
    full = True
    for edge in packet.edges:
        a, b, _, p = edge
        e_max = evaluate(packet, edge, x0 + (BIN_SIZE if a > 0 else 0), y0 + (BIN_SIZE if b > 0 else 0))
        if e_max + p < 0:
            return NONE
        e_min = evaluate(packet, edge, x0 + (BIN_SIZE if a < 0 else 0), y0 + (BIN_SIZE if b < 0 else 0))
        if e_min <= 0:
            full = False
    return FULL if full else PARTIAL


# LIST ENTRIES AND MEMORY IMAGE

def entry_word(coverage, ptype, prim_id):
    return (coverage << 30) | (ptype << 28) | prim_id


def entry_fields(entry):
    return entry >> 30, (entry >> 28) & 3, entry & ((1 << ID_BITS) - 1)


def bin_index(bx, by):
    return GRID_BINS * by + bx


def bin_lines(entries, stride_log2):
    """Lines left in memory for one bin: (offset, four entries), and the overflow flag."""
    last = (1 << (stride_log2 - 4)) - 1
    lines = []
    offset = 0
    overflow = False
    full_count = len(entries) // 4
    for index in range(full_count):
        if offset == last:
            overflow = True
            continue
        lines.append((offset, entries[4 * index:4 * index + 4]))
        offset += 1

    # flush line, padded with null entries
    tail = entries[4 * full_count:]
    lines.append((offset, tail + [0] * (4 - len(tail))))
    return lines, overflow


def beat_data(line):
    data = 0
    for k, entry in enumerate(line):
        data |= entry << (32 * k)
    return data


def beat_address(list_base, stride_log2, index, offset):
    return (list_base + (index << stride_log2) + (offset << 4)) & ((1 << 40) - 1)


# WHOLE PASS

@dataclass
class Result:
    image: dict               # beat address -> 128-bit data
    per_slice: list
    issue_count: int
    drop_count: int
    prim_count: int
    status: int
    bin_entries: list         # per bin, entries in primitive order
    prim_entries: list        # per primitive, (bin, entry) in bin order
    prim_issues: list         # per primitive, issued blocks per slice
    packets: list             # per primitive, Packet or None


def classify_primitive(packet):
    """Issued blocks per slice and the (bin, entry) list of one packet."""
    issues = [0] * NUM_SLICES
    entries = []
    for slice_id in range(NUM_SLICES):
        for c, r in walk(packet, slice_id):
            issues[slice_id] += 1
            for bx, by in block_bins(c, r):
                coverage = classify_bin(packet, bx, by)
                if coverage != NONE:
                    entries.append((bin_index(bx, by), entry_word(coverage, packet.ptype, packet.prim_id)))
    entries.sort()
    return issues, entries


def run_pass(regs, words):
    per_slice = [0] * NUM_SLICES
    drop_count = 0
    status = 0
    bin_entries = [[] for _ in range(NUM_BINS)]
    prim_entries = []
    prim_issues = []
    packets = []

    # setup, walk and classification
    for word in words:
        result = setup(word, regs)
        packets.append(result.packet)
        if result.dropped:
            drop_count += 1
            if result.error:
                status |= STATUS_PRIM_ERROR
            prim_entries.append([])
            prim_issues.append([0] * NUM_SLICES)
            continue
        issues, entries = classify_primitive(result.packet)
        for slice_id in range(NUM_SLICES):
            per_slice[slice_id] += issues[slice_id]
        for index, entry in entries:
            bin_entries[index].append(entry)
        prim_entries.append(entries)
        prim_issues.append(issues)

    # lines, offsets and flush
    image = {}
    for index in range(NUM_BINS):
        lines, overflow = bin_lines(bin_entries[index], regs.stride_log2)
        if overflow:
            status |= STATUS_OVERFLOW
        for offset, line in lines:
            address = beat_address(regs.list_base, regs.stride_log2, index, offset)
            assert address not in image
            image[address] = beat_data(line)

    return Result(image, per_slice, sum(per_slice), drop_count, len(words), status,
                  bin_entries, prim_entries, prim_issues, packets)


def run_case(config_writes, words):
    regs = Registers()
    for addr, data in config_writes:
        if regs.write(addr, data):
            raise ValueError("configuration write 0x%03x = 0x%08x is refused" % (addr, data))
    return run_pass(regs, words)
