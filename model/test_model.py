import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import faaborg_model as model  # noqa: E402

UNIT = 256                    # units per pixel
PIXELS = 64                   # pixels per bin side
SEED = 20260117
PRIMITIVES = 160
WINDOW_BINS = 30


# REFERENCE COVERAGE
#
# The covered region is built from the primitive's geometry as closed
# half-planes a*x + b*y + c >= 0 with integer coefficients, without the
# model's edge setup. Samples are then counted exactly, row by row.

def orient(p, q, r):
    return (q[0] - p[0]) * (r[1] - p[1]) - (q[1] - p[1]) * (r[0] - p[0])


def through(p, q, sign):
    # sign * orient(p, q, X) >= 0
    return (-sign * (q[1] - p[1]), sign * (q[0] - p[0]),
            sign * ((q[1] - p[1]) * p[0] - (q[0] - p[0]) * p[1]))


def axis_range(lo_x, hi_x, lo_y, hi_y):
    return [(1, 0, -lo_x), (-1, 0, hi_x), (0, 1, -lo_y), (0, -1, hi_y)]


def triangle_region(v):
    area = orient(v[0], v[1], v[2])
    if area != 0:
        sign = 1 if area > 0 else -1
        return [through(v[0], v[1], sign), through(v[1], v[2], sign), through(v[2], v[0], sign)]

    # collinear: the segment between the two vertices furthest apart
    pairs = [(v[0], v[1]), (v[1], v[2]), (v[0], v[2])]
    s, t = max(pairs, key=lambda pair: (pair[0][0] - pair[1][0]) ** 2 + (pair[0][1] - pair[1][1]) ** 2)
    xs = [p[0] for p in v]
    ys = [p[1] for p in v]
    return [through(s, t, 1), through(s, t, -1)] + axis_range(min(xs), max(xs), min(ys), max(ys))


def line_region(s, t, w):
    dx = t[0] - s[0]
    dy = t[1] - s[1]
    if dx == 0 and dy == 0:
        return axis_range(s[0] - w, s[0] + w, s[1] - w, s[1] + w)
    if abs(dx) >= abs(dy):
        # vertical distance to the centre line at most w
        n = 1 if dx > 0 else -1
        span = abs(dx)
        return [(n * dy, -span, w * span + span * s[1] - n * dy * s[0]),
                (-n * dy, span, w * span - span * s[1] + n * dy * s[0]),
                (1, 0, w - min(s[0], t[0])), (-1, 0, max(s[0], t[0]) + w)]
    n = 1 if dy > 0 else -1
    span = abs(dy)
    return [(-span, n * dx, w * span + span * s[0] - n * dx * s[1]),
            (span, -n * dx, w * span - span * s[0] + n * dx * s[1]),
            (0, 1, w - min(s[1], t[1])), (0, -1, max(s[1], t[1]) + w)]


def reference_region(prim):
    v = prim.vertices
    if prim.ptype == model.TRIANGLE:
        return triangle_region(v)
    if prim.ptype == model.LINE:
        return line_region(v[0], v[1], v[2][0])
    h = v[1][0]
    return axis_range(v[0][0] - h, v[0][0] + h, v[0][1] - h, v[0][1] + h)


def row_interval(region, y, strict):
    lo = None
    hi = None
    for a, b, c in region:
        k = b * y + c
        if a == 0:
            if k < 0 or (strict and k == 0):
                return None
            continue
        if a > 0:
            bound = (-k) // a + 1 if strict else -(k // a)
            lo = bound if lo is None else max(lo, bound)
        else:
            bound = -((-k) // -a) - 1 if strict else k // -a
            hi = bound if hi is None else min(hi, bound)
    return lo, hi


def count_columns(interval, x0, offset):
    if interval is None:
        return 0
    lo, hi = interval
    first = 0 if lo is None else max(0, -((x0 + offset - lo) // UNIT))
    last = PIXELS - 1 if hi is None else min(PIXELS - 1, (hi - x0 - offset) // UNIT)
    return max(0, last - first + 1)


def sample_offsets(low, high, rng):
    return sorted({low, high, rng.randint(min(low, high), max(low, high))})


def reference_bin(region, bx, by, pattern, rng):
    """(any sample covered, every sample strictly inside) for one bin."""
    x_min, x_max, y_min, y_max = model.pattern_fields(pattern)
    x_offsets = sample_offsets(x_min, x_max, rng)
    y_offsets = sample_offsets(y_min, y_max, rng)
    x0 = bx * PIXELS * UNIT
    y0 = by * PIXELS * UNIT
    covered = False
    inside = True
    for j in range(PIXELS):
        for oy in y_offsets:
            y = y0 + j * UNIT + oy
            closed = row_interval(region, y, False)
            open_ = row_interval(region, y, True)
            for ox in x_offsets:
                if not covered and count_columns(closed, x0, ox):
                    covered = True
                if inside and count_columns(open_, x0, ox) != PIXELS:
                    inside = False
            if covered and not inside:
                return covered, inside
    return covered, inside


def in_scissor(scissor, bx, by):
    return ((scissor & 31) <= bx <= ((scissor >> 16) & 31)
            and ((scissor >> 8) & 31) <= by <= ((scissor >> 24) & 31))


def extent_bins(prim):
    v = prim.vertices
    if prim.ptype == model.TRIANGLE:
        xs = [p[0] for p in v]
        ys = [p[1] for p in v]
    elif prim.ptype == model.LINE:
        w = v[2][0]
        xs = [v[0][0] - w, v[0][0] + w, v[1][0] - w, v[1][0] + w]
        ys = [v[0][1] - w, v[0][1] + w, v[1][1] - w, v[1][1] + w]
    else:
        h = v[1][0]
        xs = [v[0][0] - h, v[0][0] + h]
        ys = [v[0][1] - h, v[0][1] + h]
    limit = model.GRID_BINS - 1
    x_lo = max(0, min(limit, min(xs) // model.BIN_SIZE - 1))
    x_hi = max(0, min(limit, max(xs) // model.BIN_SIZE + 1))
    y_lo = max(0, min(limit, min(ys) // model.BIN_SIZE - 1))
    y_hi = max(0, min(limit, max(ys) // model.BIN_SIZE + 1))
    return [(bx, by) for by in range(y_lo, y_hi + 1) for bx in range(x_lo, x_hi + 1)]


# RANDOM PRIMITIVES

def near_boundary(rng, spread):
    if rng.random() < 0.5:
        return rng.randint(-2, 33) * model.BIN_SIZE + rng.randint(-spread, spread)
    return rng.randint(-8 * UNIT, 2056 * UNIT)


def clamp(value):
    return max(-(1 << 20), min((1 << 20) - 1, value))


def random_primitive(rng, prim_id):
    kind = rng.random()
    centre = (near_boundary(rng, 800), near_boundary(rng, 800))
    size = int(2 ** rng.uniform(6, 17))
    pattern = rng.randrange(16)

    def around():
        return (clamp(centre[0] + rng.randint(-size, size)), clamp(centre[1] + rng.randint(-size, size)))

    if kind < 0.45:
        vertices = [around(), around(), around()]
        return model.pack_link(vertices, prim_id, model.TRIANGLE, pattern)
    if kind < 0.55:
        p = around()
        q = around()
        t = rng.choice([0, 1, 2, -1])
        r = (clamp(p[0] + t * (q[0] - p[0])), clamp(p[1] + t * (q[1] - p[1])))
        vertices = rng.sample([p, q, r], 3)
        return model.pack_link(vertices, prim_id, model.TRIANGLE, pattern)
    if kind < 0.8:
        w = rng.choice([0, rng.randint(0, 2 * UNIT), rng.randint(0, (1 << 16) - 1)])
        s = around()
        t = s if rng.random() < 0.1 else around()
        return model.pack_link([s, t, (w, rng.randint(-5, 5))], prim_id, model.LINE, pattern)
    h = rng.choice([0, rng.randint(0, 4 * UNIT), rng.randint(0, (1 << 16) - 1)])
    return model.pack_link([centre, (h, 0), (0, 0)], prim_id, model.POINT, pattern)


def random_pattern(rng):
    x_min = rng.randint(0, 255)
    y_min = rng.randint(0, 255)
    return model.pattern_word(x_min, rng.randint(x_min, 255), y_min, rng.randint(y_min, 255))


def random_scissor(rng):
    if rng.random() < 0.6:
        return model.SCISSOR_RESET
    x_min = rng.randint(0, 20)
    y_min = rng.randint(0, 20)
    return model.scissor_word(x_min, y_min, rng.randint(x_min, 31), rng.randint(y_min, 31))


class CoverageTest(unittest.TestCase):

    def test_classification_and_walk(self):
        rng = random.Random(SEED)
        checked_bins = 0
        for prim_id in range(PRIMITIVES):
            regs = model.Registers()
            regs.patterns = [random_pattern(rng) for _ in range(16)]
            regs.scissor = random_scissor(rng)
            word = random_primitive(rng, prim_id)
            prim = model.unpack_link(word)
            result = model.setup(word, regs)
            if result.error:
                continue
            region = reference_region(prim)
            pattern = regs.patterns[prim.pattern]

            bins = extent_bins(prim)
            if len(bins) > WINDOW_BINS:
                bins = rng.sample(bins, WINDOW_BINS)

            # classification against sampled coverage
            covered_bins = set()
            for bx, by in bins:
                covered, inside = reference_bin(region, bx, by, pattern, rng)
                if not in_scissor(regs.scissor, bx, by):
                    covered, inside = False, False
                checked_bins += 1
                if covered:
                    covered_bins.add((bx, by))
                coverage = model.NONE if result.dropped else model.classify_bin(result.packet, bx, by)
                where = "primitive %d word 0x%040x bin (%d, %d)" % (prim_id, word, bx, by)
                if coverage == model.NONE:
                    self.assertFalse(covered, "none bin holds a covered sample: " + where)
                if coverage == model.FULL:
                    self.assertTrue(inside, "full bin has a sample outside: " + where)
            if result.dropped:
                continue

            # walk reaches every block that needs it
            packet = result.packet
            issued = set()
            for slice_id in range(model.NUM_SLICES):
                blocks = model.walk(packet, slice_id)
                self.assertEqual(len(blocks), len(set(blocks)))
                for kx, ky in blocks:
                    self.assertEqual(model.owner(kx, ky), slice_id)
                    self.assertTrue(packet.bx_min >> 1 <= kx <= packet.bx_max >> 1)
                    self.assertTrue(packet.by_min >> 1 <= ky <= packet.by_max >> 1)
                issued.update(blocks)
            needed = set((bx >> 1, by >> 1) for bx, by in covered_bins)
            for by in range(model.GRID_BINS):
                for bx in range(model.GRID_BINS):
                    if model.classify_bin(packet, bx, by) != model.NONE:
                        needed.add((bx >> 1, by >> 1))
            self.assertFalse(needed - issued, "walk misses blocks %s of primitive %d word 0x%040x"
                             % (sorted(needed - issued), prim_id, word))
        self.assertGreater(checked_bins, 1000)


class FormatTest(unittest.TestCase):

    def test_link_word_round_trip(self):
        rng = random.Random(SEED + 1)
        for _ in range(200):
            vertices = [(rng.randint(-(1 << 20), (1 << 20) - 1), rng.randint(-(1 << 20), (1 << 20) - 1))
                        for _ in range(3)]
            prim_id = rng.getrandbits(28)
            word = model.pack_link(vertices, prim_id, rng.randrange(4), rng.randrange(16))
            prim = model.unpack_link(word)
            self.assertEqual(prim.vertices, vertices)
            self.assertEqual(prim.prim_id, prim_id)
            self.assertEqual(model.pack_link(prim.vertices, prim.prim_id, prim.ptype, prim.pattern), word)
        self.assertEqual(model.pack_link([(-1, 0), (0, 0), (0, 0)], 0, 0, 0), (1 << 21) - 1)
        self.assertEqual(model.pack_link([(0, 0)] * 3, 0, 3, 9), (9 << 156) | (3 << 154))

    def test_packet_fields(self):
        edges = [(0, 0, 0, 0)] * 4
        packet = model.Packet(list(edges), 0, 0, 0, 0, 0, 0)
        self.assertEqual(model.packet_bits(packet), 0)
        packet.edges[3] = (-1, 0, 0, 0)
        self.assertEqual(model.packet_bits(packet), ((1 << 22) - 1) << (357 + 97))
        packet.edges[3] = (0, 0, 0, -1)
        self.assertEqual(model.packet_bits(packet), ((1 << 31) - 1) << 357)
        packet.edges[3] = (0, 0, 0, 0)
        packet.by_max = 31
        packet.ptype = 2
        self.assertEqual(model.packet_bits(packet), (31 << 491) | (2 << 524))
        self.assertLess(model.flush_packet_bits(), 1 << model.PACKET_BITS)
        beat0, beat1 = model.packet_beats(model.flush_packet_bits())
        self.assertEqual((beat0, beat1), (0, 1 << 262))

    def test_value_ranges(self):
        rng = random.Random(SEED + 2)
        regs = model.Registers()
        regs.patterns = [model.pattern_word(0, 0, 0, 0), model.pattern_word(255, 255, 255, 255)] * 8
        far = (1 << 20) - 1
        corners = [(-far - 1, -far - 1), (far, -far - 1), (far, far), (-far - 1, far)]
        words = [model.pack_link([corners[0], corners[1], corners[2]], 1, 0, 0),
                 model.pack_link([corners[2], corners[1], corners[0]], 2, 0, 1),
                 model.pack_link([corners[0], corners[2], (65535, 0)], 3, 1, 0),
                 model.pack_link([corners[3], corners[1], (65535, 0)], 4, 1, 1)]
        for _ in range(300):
            words.append(random_primitive(rng, 5))
        for word in words:
            result = model.setup(word, regs)
            if not result.dropped:
                model.packet_bits(result.packet)
                for slice_id in range(model.NUM_SLICES):
                    for c, r in model.walk(result.packet, slice_id):
                        for bx, by in model.block_bins(c, r):
                            for edge in result.packet.edges:
                                x = bx << model.BIN_SHIFT
                                y = by << model.BIN_SHIFT
                                for dx in (0, model.BIN_SIZE):
                                    for dy in (0, model.BIN_SIZE):
                                        value = model.evaluate(result.packet, edge, x + dx, y + dy)
                                        self.assertLess(abs(value), 1 << 43)


class ListTest(unittest.TestCase):

    def test_lines_at_small_stride(self):
        # STRIDE_LOG2 = 6 leaves three full lines and the flush line
        for count in range(0, 24):
            entries = list(range(1, count + 1))
            lines, overflow = model.bin_lines(entries, 6)
            self.assertEqual(overflow, count >= 16)
            offsets = [offset for offset, _ in lines]
            self.assertEqual(offsets, list(range(len(lines))))
            self.assertLessEqual(offsets[-1], 3)
            self.assertEqual(lines[-1][1][3], 0)
            kept = [entry for _, line in lines for entry in line if entry]
            expected = entries[:12] + entries[4 * (count // 4):] if count >= 16 else entries
            self.assertEqual(kept, expected)

    def test_image_reads_back(self):
        rng = random.Random(SEED + 3)
        regs = model.Registers()
        regs.list_base = 0x12_3456_7890
        regs.stride_log2 = 9
        words = [random_primitive(rng, prim_id) for prim_id in range(120)]
        result = model.run_pass(regs, words)
        self.assertEqual(result.status & model.STATUS_OVERFLOW, 0)
        for index in range(model.NUM_BINS):
            entries = []
            offset = 0
            while True:
                data = result.image[regs.list_base + (index << 9) + (offset << 4)]
                line = [(data >> (32 * k)) & 0xFFFFFFFF for k in range(4)]
                entries.extend(entry for entry in line if entry)
                if line[3] == 0:
                    break
                offset += 1
            self.assertEqual(entries, result.bin_entries[index])
            ids = [model.entry_fields(entry)[2] for entry in entries]
            self.assertEqual(ids, sorted(ids))
        self.assertEqual(len(result.image), model.NUM_BINS + sum(len(e) // 4 for e in result.bin_entries))

    def test_register_writes(self):
        regs = model.Registers()
        self.assertTrue(regs.write(model.REG_STRIDE_LOG2, 21))
        self.assertTrue(regs.write(model.REG_STRIDE_LOG2, 4))
        self.assertEqual(regs.stride_log2, 10)
        self.assertFalse(regs.write(model.REG_STRIDE_LOG2, 5))
        self.assertEqual(regs.stride_log2, 5)
        self.assertFalse(regs.write(model.REG_LIST_BASE_LO, 0x1234567F))
        self.assertFalse(regs.write(model.REG_LIST_BASE_HI, 0x1AB))
        self.assertEqual(regs.list_base, 0xAB_1234_5670)
        self.assertTrue(regs.write(0x03C, 0))
        self.assertFalse(regs.write(model.REG_PATTERN + 60, 0x01020304))
        self.assertEqual(regs.patterns[15], 0x01020304)


if __name__ == "__main__":
    unittest.main()
