#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import faaborg_model as model  # noqa: E402

UNIT = 256                    # units per pixel
BIN = model.BIN_SIZE
BLOCK = model.BLOCK_SIZE
TARGET = model.GRID_BINS * BIN
COORD_MIN = -(1 << 20)
COORD_MAX = (1 << 20) - 1
APB_WRITE_CYCLES = 90         # core cycles per APB write through the bridge, rough


def clamp(value):
    return max(COORD_MIN, min(COORD_MAX, value))


class Case:

    def __init__(self, name, seed, list_base, stride_log2=10):
        self.name = name
        self.rng = random.Random(seed)
        self.list_base = list_base
        self.stride_log2 = stride_log2
        self.scissor = model.SCISSOR_RESET
        self.patterns = [model.PATTERN_RESET] * 16
        self.words = []
        self.next_id = self.rng.randrange(1 << 20)
        self.meta_extra = []
        self.extra_files = {}

    # Every case writes the whole configuration, because the testbench may run
    # several cases in one simulation without a reset between them.
    @property
    def config(self):
        writes = [(model.REG_LIST_BASE_LO, self.list_base & 0xFFFFFFF0),
                  (model.REG_LIST_BASE_HI, self.list_base >> 32),
                  (model.REG_STRIDE_LOG2, self.stride_log2),
                  (model.REG_SCISSOR, self.scissor)]
        return writes + [(model.REG_PATTERN + 4 * index, word) for index, word in enumerate(self.patterns)]

    def set_scissor(self, x_min, y_min, x_max, y_max):
        self.scissor = model.scissor_word(x_min, y_min, x_max, y_max)

    def set_pattern(self, index, word):
        self.patterns[index] = word

    def new_id(self):
        self.next_id += self.rng.randint(1, 64)
        return self.next_id

    def add(self, vertices, ptype=model.TRIANGLE, pattern=0):
        vertices = [(clamp(x), clamp(y)) for x, y in vertices]
        self.words.append(model.pack_link(vertices, self.new_id(), ptype, pattern))

    def add_line(self, s, t, w, pattern=0):
        self.add([s, t, (w, self.rng.randint(-99, 99))], model.LINE, pattern)

    def add_point(self, centre, h, pattern=0):
        junk = self.rng.randint(-999, 999)
        self.add([centre, (h, junk), (junk, -junk)], model.POINT, pattern)

    def tiny_triangle(self, bx, by, pattern=0):
        x = bx * BIN + self.rng.randint(2 * UNIT, BIN - 10 * UNIT)
        y = by * BIN + self.rng.randint(2 * UNIT, BIN - 10 * UNIT)
        corners = [(x, y), (x + self.rng.randint(UNIT, 8 * UNIT), y + self.rng.randint(0, 4 * UNIT)),
                   (x + self.rng.randint(0, 4 * UNIT), y + self.rng.randint(UNIT, 8 * UNIT))]
        self.rng.shuffle(corners)
        self.add(corners, pattern=pattern)


# RANDOM SHAPES

def random_triangle(case, centre, size, pattern):
    rng = case.rng
    corners = [(centre[0] + rng.randint(-size, size), centre[1] + rng.randint(-size, size)) for _ in range(3)]
    case.add(corners, pattern=pattern)


def triangle_around(case, centre, radius, pattern):
    start = case.rng.uniform(0, 2 * math.pi)
    corners = [(centre[0] + int(radius * math.cos(start + k * 2 * math.pi / 3)),
                centre[1] + int(radius * math.sin(start + k * 2 * math.pi / 3))) for k in range(3)]
    case.add(corners, pattern=pattern)


def random_zero_area(case, centre, size, pattern):
    rng = case.rng
    p = (centre[0] + rng.randint(-size, size), centre[1] + rng.randint(-size, size))
    step = rng.choice([(rng.randint(-size, size), rng.randint(-size, size)),
                       (rng.randint(-size, size), 0), (0, rng.randint(-size, size)), (0, 0)])
    factors = rng.sample([0, 1, rng.choice([-1, 2, 3])], 3)
    case.add([(p[0] + k * step[0], p[1] + k * step[1]) for k in factors], pattern=pattern)


def random_line(case, centre, size, pattern):
    rng = case.rng
    s = (centre[0] + rng.randint(-size, size), centre[1] + rng.randint(-size, size))
    t = s if rng.random() < 0.05 else (centre[0] + rng.randint(-size, size), centre[1] + rng.randint(-size, size))
    w = rng.choice([0, rng.randint(0, 2 * UNIT), rng.randint(0, 32 * UNIT), rng.randint(0, (1 << 16) - 1)])
    case.add_line(s, t, w, pattern)


def random_point(case, centre, pattern):
    h = case.rng.choice([0, case.rng.randint(0, 4 * UNIT), case.rng.randint(0, (1 << 16) - 1)])
    case.add_point(centre, h, pattern)


def random_centre(rng, beyond):
    return (rng.randint(-beyond, TARGET + beyond), rng.randint(-beyond, TARGET + beyond))


def random_size(rng, low_px, high_px):
    return int(UNIT * 2 ** rng.uniform(math.log2(low_px), math.log2(high_px)))


# CASES

def workload_sliver(case, width_blocks, rows, bottom, pattern):
    # The tip hangs into the target at the right end of the box and the far
    # vertex sits outside it, so that no edge with A <= 0 ends a row early.
    rng = case.rng
    kx0 = rng.randint(0, model.GRID_BLOCKS - width_blocks)
    kx1 = kx0 + width_blocks - 1
    tip_x = (2 * kx1 + rng.randint(0, 1)) * BIN + rng.randint(6 * UNIT, 48 * UNIT)
    depth = (rows - 1) * BLOCK + rng.randint(1 * UNIT, 16 * UNIT)
    far = (kx0 * BLOCK + rng.randint(0, 60 * UNIT), COORD_MIN)
    top = (tip_x + rng.randint(0, 8 * UNIT), -rng.randint(2, 40) * UNIT)
    tip = (tip_x, depth)
    corners = [far, top, tip]
    if bottom:
        corners = [(x, TARGET - 1 - y) for x, y in corners]
        corners[0] = (corners[0][0], COORD_MAX)
    rng.shuffle(corners)
    case.add(corners, pattern=pattern)


def build_workload():
    case = Case("workload", 101, 0x00_4000_0000)
    case.set_pattern(1, model.pattern_word(0x20, 0xE0, 0x20, 0xE0))
    case.set_pattern(2, model.pattern_word(0x00, 0xFF, 0x00, 0xFF))
    case.set_pattern(3, model.pattern_word(0x60, 0x90, 0x30, 0xC0))
    regs = registers_of(case)
    count = 0
    while count < 400:
        width = case.rng.choice([8, 8, 12, 16])
        rows = 2 if case.rng.random() < 0.85 else 4
        workload_sliver(case, width, rows, case.rng.random() < 0.5, case.rng.randrange(4))

        # keep only slivers that give every slice the same count
        result = model.setup(case.words[-1], regs)
        issues, entries = model.classify_primitive(result.packet)
        if issues != [width // 4 * rows // 2] * model.NUM_SLICES or len(entries) > rows + 2:
            case.words.pop()
            continue
        count += 1
    return case


def build_mixed():
    case = Case("mixed", 202, 0x03_8765_4320, stride_log2=9)
    rng = case.rng
    patterns = [model.PATTERN_RESET, model.pattern_word(0, 0, 0, 0), model.pattern_word(255, 255, 255, 255),
                model.pattern_word(0, 255, 0, 255)]
    while len(patterns) < 16:
        x_min = rng.randint(0, 200)
        y_min = rng.randint(0, 200)
        word = model.pattern_word(x_min, rng.randint(x_min, 255), y_min, rng.randint(y_min, 255))
        if word not in patterns:
            patterns.append(word)
    rng.shuffle(patterns)
    for index, word in enumerate(patterns):
        case.set_pattern(index, word)
    case.set_scissor(0, 1, 29, 31)

    for _ in range(260):
        pattern = rng.randrange(16)
        kind = rng.random()
        centre = random_centre(rng, 150 * UNIT)
        if kind < 0.45:
            size = random_size(rng, 2, 600 if rng.random() < 0.9 else 3000)
            random_triangle(case, centre, size, pattern)
        elif kind < 0.55:
            random_zero_area(case, centre, random_size(rng, 2, 400), pattern)
        elif kind < 0.8:
            random_line(case, centre, random_size(rng, 2, 500), pattern)
        else:
            random_point(case, centre, pattern)
    return case


def build_degenerate():
    case = Case("degenerate", 303, 0xFF_FFF0_0000)
    rng = case.rng
    case.set_pattern(1, model.pattern_word(0x00, 0xFF, 0x00, 0xFF))
    case.set_pattern(2, model.pattern_word(0x10, 0x10, 0xF0, 0xF0))

    # zero-area triangles
    case.add([(10 * BIN + 100, 5 * BIN + 50), (12 * BIN, 5 * BIN + 50), (11 * BIN, 5 * BIN + 50)])
    case.add([(3 * BIN, 2 * BIN), (3 * BIN, 7 * BIN + 5), (3 * BIN, 4 * BIN)], pattern=1)
    case.add([(0, 0), (2 * BIN, 2 * BIN), (BIN, BIN)])
    case.add([(2 * BIN, 2 * BIN), (0, 0), (BIN, BIN)], pattern=2)
    case.add([(20 * BIN + 7, 20 * BIN + 7), (20 * BIN + 7, 20 * BIN + 7), (25 * BIN, 22 * BIN)])
    case.add([(15 * BIN, 15 * BIN)] * 3, pattern=1)
    case.add([(7 * BIN + 1000, 9 * BIN + 3000)] * 3)
    case.add([(100, 0), (5 * BIN, 0), (9 * BIN, 0)], pattern=1)
    case.add([(TARGET, 100), (TARGET, 9000), (TARGET, 20 * BIN)])
    case.add([(TARGET - 1, 100), (TARGET - 1, 9000), (TARGET - 1, 20 * BIN)], pattern=1)
    case.add([(-5 * BIN, -3 * BIN), (40 * BIN, 42 * BIN), (10 * BIN, 12 * BIN)])
    case.add([(6 * BIN, 30 * BIN), (6 * BIN + 3, 30 * BIN + 1), (6 * BIN + 9, 30 * BIN + 3)], pattern=2)

    # zero-length lines
    case.add_line((5 * BIN + 100, 5 * BIN + 100), (5 * BIN + 100, 5 * BIN + 100), 0)
    case.add_line((8 * BIN, 8 * BIN), (8 * BIN, 8 * BIN), 3 * UNIT, pattern=1)
    case.add_line((16 * BIN, 16 * BIN), (16 * BIN, 16 * BIN), (1 << 16) - 1)

    # lines on bin boundaries
    case.add_line((BIN, 5 * BIN), (10 * BIN, 5 * BIN), 0)
    case.add_line((12 * BIN, BIN), (12 * BIN, 9 * BIN), 0, pattern=1)
    case.add_line((2 * BIN, 24 * BIN), (9 * BIN, 31 * BIN), 0, pattern=2)
    case.add_line((-BIN, 28 * BIN), (3 * BIN, 28 * BIN), BIN)

    # triangles with edges on bin boundaries
    case.add([(BIN, BIN), (5 * BIN, BIN), (BIN, 5 * BIN)])
    case.add([(24 * BIN, 4 * BIN), (28 * BIN, 8 * BIN), (24 * BIN, 8 * BIN)], pattern=1)

    # points at the target edges and bin corners
    for centre, h in [((0, 0), 0), ((0, 0), UNIT), ((TARGET - 1, TARGET - 1), 0), ((TARGET, 100), 0),
                      ((TARGET, 100), 1), ((-1, 5 * BIN), 1), ((-2, 5 * BIN), 1), ((BIN, BIN), 0),
                      ((BIN - 1, BIN - 1), 0), ((17 * BIN, 9 * BIN), BIN), ((30 * BIN, -1), 0),
                      ((30 * BIN, TARGET + (1 << 16) - 2), (1 << 16) - 1)]:
        case.add_point(centre, h, pattern=rng.randrange(3))

    # boxes entirely outside
    case.add([(-9 * BIN, 3 * BIN), (-BIN, 4 * BIN), (-4 * BIN, 20 * BIN)])
    case.add([(3 * BIN, TARGET), (9 * BIN, TARGET + BIN), (20 * BIN, TARGET + 5 * BIN)])
    case.add([(COORD_MIN, COORD_MIN), (-1, COORD_MIN), (COORD_MIN, -1)])
    case.add_line((TARGET + BIN, 0), (TARGET + 9 * BIN, 4 * BIN), 2 * UNIT)
    case.add_point((-3 * BIN, 7 * BIN), 2 * BIN)

    # reserved type
    for _ in range(4):
        corners = [(rng.randint(0, TARGET), rng.randint(0, TARGET)) for _ in range(3)]
        case.add(corners, ptype=model.RESERVED, pattern=rng.randrange(16))

    # sizes out of range
    for w in [1 << 16, -1, COORD_MAX, COORD_MIN]:
        case.add_line((3 * BIN, 3 * BIN), (9 * BIN, 4 * BIN), w)
    for h in [1 << 16, -1, COORD_MAX]:
        case.add_point((12 * BIN, 12 * BIN), h)

    # largest values
    case.add([(COORD_MIN, COORD_MIN), (COORD_MAX, COORD_MIN), (COORD_MAX, COORD_MAX)], pattern=2)
    case.add([(COORD_MAX, COORD_MAX), (COORD_MIN, COORD_MAX), (COORD_MIN, COORD_MIN)], pattern=1)
    case.add_line((COORD_MIN, COORD_MAX), (COORD_MAX, COORD_MIN), (1 << 16) - 1, pattern=1)
    case.add_point((TARGET // 2, TARGET // 2), (1 << 16) - 1)

    rng.shuffle(case.words)
    return case


def build_overflow_small():
    case = Case("overflow_small", 404, 0x01_0000_0010, stride_log2=5)
    rng = case.rng
    plan = [((3, 4), 40), ((10, 10), 23), ((20, 5), 4), ((21, 5), 7), ((31, 31), 9), ((0, 30), 5)]
    for (bx, by), count in plan:
        for _ in range(count):
            case.tiny_triangle(bx, by, pattern=rng.randrange(2))

    # small triangles over the corner of four blocks
    corner = (16 * BIN, 16 * BIN)
    for _ in range(30):
        triangle_around(case, corner, rng.randint(4, 24) * UNIT, rng.randrange(2))
    for _ in range(12):
        case.add_point((corner[0] + rng.randint(-2 * UNIT, 2 * UNIT), corner[1] + rng.randint(-2 * UNIT, 2 * UNIT)),
                       rng.randint(UNIT, 6 * UNIT))
    for _ in range(8):
        case.add_line((5 * BIN + UNIT, 20 * BIN + 3 * UNIT), (9 * BIN - UNIT, 20 * BIN + 5 * UNIT), rng.randint(0, UNIT))
    rng.shuffle(case.words)
    return case


def build_exact_full():
    case = Case("exact_full", 505, 0x7F_FFFF_8000, stride_log2=6)
    rng = case.rng
    centre = (11 * BIN, 11 * BIN)
    for _ in range(12):
        triangle_around(case, centre, rng.randint(4, 16) * UNIT, 0)
    for (bx, by), count in [((0, 0), 12), ((31, 31), 15), ((20, 3), 13), ((7, 25), 11), ((30, 1), 12)]:
        for _ in range(count):
            case.tiny_triangle(bx, by)
    rng.shuffle(case.words)
    return case


def build_r1_hol():
    case = Case("r1_hol", 606, 0x00_1234_5670)
    for _ in range(4):
        for _ in range(4):
            case.tiny_triangle(0, 0)
        case.add([(-UNIT, -UNIT), (COORD_MAX, -UNIT), (-UNIT, COORD_MAX)])
    return case


def build_scissor_odd():
    case = Case("scissor_odd", 707, 0x20_0000_0400, stride_log2=8)
    rng = case.rng
    case.set_scissor(1, 3, 28, 30)
    case.set_pattern(4, model.pattern_word(0x00, 0xFF, 0x00, 0xFF))

    # bins outside the scissor inside kept blocks
    case.add([(10 * UNIT, 200 * UNIT), (120 * UNIT, 200 * UNIT), (60 * UNIT, 250 * UNIT)])
    case.add([(1800 * UNIT, 900 * UNIT), (1900 * UNIT, 950 * UNIT), (1850 * UNIT, 1000 * UNIT)], pattern=4)
    case.add([(500 * UNIT, 140 * UNIT), (560 * UNIT, 150 * UNIT), (530 * UNIT, 200 * UNIT)])
    case.add([(700 * UNIT, 1950 * UNIT), (780 * UNIT, 1930 * UNIT), (720 * UNIT, 2040 * UNIT)], pattern=4)
    case.add_point((63 * UNIT, 1000 * UNIT), 3 * UNIT)
    case.add_point((30 * UNIT, 1000 * UNIT), 3 * UNIT)
    case.add_point((1870 * UNIT, 1983 * UNIT), 40 * UNIT, pattern=4)
    case.add_line((0, 160 * UNIT), (TARGET, 170 * UNIT), 20 * UNIT)
    case.add_line((1855 * UNIT, 0), (1860 * UNIT, TARGET), 2 * UNIT, pattern=4)
    case.add([(-UNIT, -UNIT), (COORD_MAX, -UNIT), (-UNIT, COORD_MAX)], pattern=4)

    # random shapes along the scissor edges
    edges_px = [64, 1856, 192, 1984]
    for _ in range(80):
        side = rng.randrange(4)
        along = rng.randint(-100, 2148) * UNIT
        across = edges_px[side] * UNIT + rng.randint(-150, 150) * UNIT
        centre = (across, along) if side < 2 else (along, across)
        size = random_size(rng, 2, 200)
        if rng.random() < 0.7:
            random_triangle(case, centre, size, rng.choice([0, 4]))
        else:
            random_line(case, centre, size, rng.choice([0, 4]))
    return case


def registers_of(case):
    regs = model.Registers()
    for addr, data in case.config:
        regs.write(addr, data)
    return regs


def build_r8_switch():
    case = Case("r8_switch", 808, 0x5A_5A5A_5A50)
    rng = case.rng
    switched = 5
    for index in range(16):
        case.set_pattern(index, model.pattern_word(0x40 + index, 0xB0 + index, 0x48, 0xB8))
    case.set_pattern(switched, model.PATTERN_RESET)
    case.set_scissor(0, 0, 31, 31)
    new_writes = [(model.REG_PATTERN + 4 * switched, model.pattern_word(0x00, 0xFF, 0x00, 0xFF)),
                  (model.REG_SCISSOR, model.scissor_word(1, 0, 30, 31))]

    # settings seen by one primitive: old or new pattern, old or new scissor
    old = registers_of(case)
    settings = {}
    for pattern_new in (0, 1):
        for scissor_new in (0, 1):
            regs = old.copy()
            for use, (addr, data) in zip((pattern_new, scissor_new), new_writes):
                if use:
                    regs.write(addr, data)
            settings[pattern_new, scissor_new] = regs

    # a primitive depends on exactly one of the two writes
    groups = []
    while len(case.words) < 240:
        by_pattern = rng.random() < 0.5
        if by_pattern:
            centre = (rng.randint(4 * BIN, 28 * BIN), rng.randint(0, TARGET))
            pattern = switched
        else:
            edge = rng.choice([BIN, TARGET - BIN])
            centre = (edge + rng.randint(-BIN, BIN), rng.randint(0, TARGET))
            pattern = rng.choice([p for p in range(16) if p != switched])
        size = random_size(rng, 8, 300)
        if rng.random() < 0.7:
            random_triangle(case, centre, size, pattern)
        else:
            random_line(case, centre, size, pattern)

        word = case.words[-1]
        outcomes = {}
        for key, regs in settings.items():
            result = model.setup(word, regs)
            outcomes[key] = None if result.dropped else model.classify_primitive(result.packet)
        issues = set(tuple(outcome[0]) for outcome in outcomes.values() if outcome)
        keep = None not in outcomes.values() and len(issues) == 1
        if by_pattern:
            keep = keep and outcomes[0, 0] == outcomes[0, 1] and outcomes[1, 0] == outcomes[1, 1]
        else:
            keep = keep and outcomes[0, 0] == outcomes[1, 0] and outcomes[0, 1] == outcomes[1, 1]
        keep = keep and outcomes[0, 0][1] != outcomes[1, 1][1]
        if not keep:
            case.words.pop()
            continue
        groups.append((0 if by_pattern else 1, outcomes[0, 0][1], outcomes[1, 1][1]))

    lines = []
    for index, (write, entries_old, entries_new) in enumerate(groups):
        for setting, entries in ((0, entries_old), (1, entries_new)):
            for bin_number, entry in entries:
                lines.append((write << 60) | (setting << 56) | (index << 44) | (bin_number << 32) | entry)
    case.extra_files["config_new.hex"] = ["%03x%08x" % (addr, data) for addr, data in new_writes]
    case.extra_files["switch.hex"] = ["%016x" % line for line in lines]
    case.meta_extra = [len(new_writes), len(lines), len(case.words) // 3]

    # the switch must not change any count
    reference = model.run_pass(old.copy(), case.words)
    for regs in settings.values():
        result = model.run_pass(regs.copy(), case.words)
        assert result.per_slice == reference.per_slice
        assert (result.drop_count, result.status) == (reference.drop_count, reference.status)
    return case


# OUTPUT

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def walk_cycles(result):
    return sum(max(2, max(issues)) for issues in result.prim_issues)


def write_case(case, root):
    result = model.run_case(case.config, case.words)
    directory = root / case.name
    directory.mkdir(parents=True, exist_ok=True)

    meta = [len(case.words), len(case.config), len(result.image), result.issue_count, result.drop_count,
            result.status, result.prim_count] + case.meta_extra
    meta += [0] * (16 - len(meta))
    write_lines(directory / "meta.hex", ["%08x" % word for word in meta])
    write_lines(directory / "config.hex", ["%03x%08x" % (addr, data) for addr, data in case.config])
    write_lines(directory / "prims.hex", ["%040x" % word for word in case.words])
    write_lines(directory / "beats.hex", ["%010x%032x" % (addr, result.image[addr]) for addr in sorted(result.image)])
    write_lines(directory / "per_slice.hex", ["%08x" % count for count in result.per_slice])
    for name, lines in case.extra_files.items():
        write_lines(directory / name, lines)

    walk = walk_cycles(result)
    estimate = APB_WRITE_CYCLES * (len(case.config) + 1) + walk + len(result.image) + 256
    print("%-15s %5d %4d %6d %7d %5d %5d   0x%x %8d %8d" % (
        case.name, len(case.words), len(case.config), len(result.image), result.issue_count,
        result.drop_count, sum(len(e) for e in result.bin_entries), result.status, walk, estimate))


BUILDERS = [build_workload, build_mixed, build_degenerate, build_overflow_small, build_exact_full,
            build_r1_hol, build_scissor_odd, build_r8_switch]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    print("%-15s %5s %4s %6s %7s %5s %5s %6s %8s %8s" % (
        "case", "prims", "cfg", "beats", "issues", "drops", "entries", "status", "walk", "cycles"))
    for build in BUILDERS:
        name = build.__name__[len("build_"):]
        if args.only and name not in args.only:
            continue
        write_case(build(), args.out)


if __name__ == "__main__":
    main()
