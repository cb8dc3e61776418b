import argparse
import collections
import re
import sys

EDGE_UM = 0.3        # a marker this close to a macro outline counts at that macro
TILE_GCELLS = 7      # the checker's tile, in gcells
WINDOW_UM = 2.0      # each tile loads the objects this far past its edges
SEAM_UM = 0.06       # a marker this close to a window edge counts as on it

VIOLATION = re.compile(r"violation type: (.+)$")
SOURCES = re.compile(r"\s+srcs:(.*)$")
BOX = re.compile(r"\s+bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")
PLACES = ["slice, over or edge", "offset table", "other SRAM, edge", "other SRAM, over", "open top logic"]
NET_KINDS = ["clock", "supply", "signal"]


def fail(message):
    print(f"ROUTER MARKERS FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# CHECKER REPORT
def read_report(path):
    lines = read_text(path)
    markers = []
    number = 0
    while number < len(lines):
        if not lines[number].strip():
            number += 1
            continue
        record = lines[number:number + 3] + ["", ""]
        kind, sources, box = VIOLATION.match(record[0]), SOURCES.match(record[1]), BOX.match(record[2])
        if not kind:
            fail(f"{path}:{number + 1}: unparsed line: {lines[number]!r}")
        if not sources:
            fail(f"{path}:{number + 2}: unparsed line: {record[1]!r}")
        if not box:
            fail(f"{path}:{number + 3}: unparsed line: {record[2]!r}")
        nets, cells = [], []
        for token in sources.group(1).split():
            if ":" not in token:
                fail(f"{path}:{number + 2}: unparsed source {token!r}")
            source, name = token.split(":", 1)
            (nets if source == "net" else cells).append(plain(name))
        markers.append(dict(type=kind.group(1).strip(), layer=box.group(5), nets=nets, cells=cells,
                            box=[float(box.group(k)) for k in range(1, 5)]))
        number += 3
    return markers


# MACRO SIZES
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        for line in read_text(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = dict(block=False, size=None)
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                macros[name]["block"] = True
            elif name and words[:1] == ["SIZE"] and macros[name]["size"] is None:
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}: unparsed SIZE of {name}: {line.strip()!r}")
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return macros


# LAYOUT
def read_def(path, masters):
    units, die, grid = None, None, {}
    instances, clocks, supplies = [], set(), set()
    section, net, statement = None, None, ""
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = [min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2])]
                elif words[0] == "GCELLGRID":
                    if words[1] in grid:
                        fail(f"{path}: more than one GCELLGRID {words[1]} pattern, which the tiles here do not follow")
                    grid[words[1]] = (int(words[2]), int(words[4]), int(words[6]))
                elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                parts = statement.split()
                statement = ""
                master = masters.get(parts[2])
                if master is None:
                    fail(f"{path}: no LEF macro {parts[2]} for instance {parts[1]}")
                if not master["block"]:
                    continue
                placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(parts))
                if not placed:
                    fail(f"{path}: macro {parts[1]} is not placed")
                width, height = (round(value * units) for value in master["size"])
                if placed.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(placed.group(1)), int(placed.group(2))
                instances.append(dict(name=plain(parts[1]), master=parts[2], box=[x, y, x + width, y + height]))
            else:
                if words[0] == "-":
                    net = plain(words[1])
                    if section == "SPECIALNETS":
                        supplies.add(net)
                use = re.search(r"\+ USE (\w+)", line)
                if use and use.group(1) == "CLOCK":
                    clocks.add(net)
                elif use and use.group(1) in ("POWER", "GROUND"):
                    supplies.add(net)
    for name, value in [("UNITS DISTANCE MICRONS", units), ("DIEAREA", die), ("GCELLGRID X", grid.get("X")),
                        ("GCELLGRID Y", grid.get("Y"))]:
        if value is None:
            fail(f"{path}: no {name}")
    if section is not None:
        fail(f"{path}: no END {section}")
    return dict(units=units, die=die, grid=grid, instances=instances, clocks=clocks, supplies=supplies)


# TILE WINDOWS
# Tiles are cut every seven gcells from the grid's first gcell, and the last
# tile ends at the die edge. A window edge is a tile edge moved out by the
# window margin, and only those inside the die can cut a shape.
def window_edges(low, high, pattern, window):
    start, count, step = pattern
    edges = []
    for first in range(0, count, TILE_GCELLS):
        tile_low = low if first == 0 else start + first * step
        last = first + TILE_GCELLS
        tile_high = high if last >= count else start + last * step
        edges += [tile_low - window, tile_high + window]
    return sorted(edge for edge in edges if low < edge < high)


def seam_distance(box, x_edges, y_edges):
    distances = [abs(value - edge) for value in (box[0], box[2]) for edge in x_edges]
    distances += [abs(value - edge) for value in (box[1], box[3]) for edge in y_edges]
    return min(distances, default=None)


# PLACE AND NET
def near(box, outline, margin):
    return (box[0] <= outline[2] + margin and outline[0] <= box[2] + margin
            and box[1] <= outline[3] + margin and outline[1] <= box[3] + margin)


def within(box, outline, margin):
    return (box[0] >= outline[0] + margin and box[2] <= outline[2] - margin
            and box[1] >= outline[1] + margin and box[3] <= outline[3] - margin)


def gap(box, outline):
    dx = max(outline[0] - box[2], box[0] - outline[2], 0)
    dy = max(outline[1] - box[3], box[1] - outline[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def place(box, groups, margin):
    for group in ("slice", "offset table", "SRAM"):
        for instance in groups[group]:
            if not near(box, instance["box"], margin):
                continue
            if group == "slice":
                return "slice, over or edge"
            if group == "offset table":
                return "offset table"
            return "other SRAM, " + ("over" if within(box, instance["box"], margin) else "edge")
    return "open top logic"


def net_kind(marker, layout):
    if any(net in layout["supplies"] for net in marker["nets"]):
        return "supply"
    if any(net in layout["clocks"] for net in marker["nets"]):
        return "clock"
    if marker["nets"]:
        return "signal"
    return "no net"


# TABLES
def layer_order(layer):
    match = re.fullmatch(r"(\D*)(\d+)", layer)
    return (match.group(1), int(match.group(2))) if match else (layer, 0)


def table(heading, counts, rows, columns):
    width = max(len(text) for text in [heading, "total"] + rows) + 2
    cells = [max(7, len(column) + 2) for column in columns + ["total"]]
    print(f"{heading:<{width}}" + "".join(f"{column:>{cell}}" for column, cell in zip(columns + ["total"], cells)))
    for row in rows + ["total"]:
        values = [sum(counts[name, column] for name in (rows if row == "total" else [row])) for column in columns]
        values.append(sum(values))
        shown = [value if value or row == "total" else "" for value in values[:-1]] + values[-1:]
        print(f"{row:<{width}}" + "".join(f"{value:>{cell}}" for value, cell in zip(shown, cells)))
    print()


def nearest(markers, instances):
    best = None
    for instance in instances:
        for marker in markers:
            distance = gap(marker["dbu"], instance["box"])
            if best is None or distance < best[0]:
                best = (distance, instance["name"])
    return best


def main():
    parser = argparse.ArgumentParser(description="Tables of the router checker's markers on a final DEF.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--slice", default="bin_slice", help="master of the slice instances")
    parser.add_argument("--offset-table", default="fakeram_256x64", help="master of the offset table")
    options = parser.parse_args()

    markers = read_report(options.report)
    masters = read_lefs(options.lefs)
    for name in (options.slice, options.offset_table):
        if name not in masters or masters[name]["size"] is None:
            fail(f"no LEF macro with a SIZE for {name}")
    try:
        layout = read_def(options.def_file, masters)
    except OSError as error:
        fail(f"cannot read {options.def_file}: {error.strerror}")
    units = layout["units"]

    groups = {"slice": [], "offset table": [], "SRAM": []}
    for instance in layout["instances"]:
        if instance["master"] == options.slice:
            groups["slice"].append(instance)
        elif instance["master"] == options.offset_table:
            groups["offset table"].append(instance)
        else:
            groups["SRAM"].append(instance)
    if not groups["slice"] or not groups["offset table"]:
        fail(f"{options.def_file}: no instance of {options.slice} or of {options.offset_table}")

    # Markers to database units
    die = layout["die"]
    x_edges = window_edges(die[0], die[2], layout["grid"]["X"], round(WINDOW_UM * units))
    y_edges = window_edges(die[1], die[3], layout["grid"]["Y"], round(WINDOW_UM * units))
    margin, seam = round(EDGE_UM * units), round(SEAM_UM * units)
    by_layer, by_place = collections.Counter(), collections.Counter()
    on_seam = with_cell = 0
    for marker in markers:
        marker["dbu"] = [round(value * units) for value in marker["box"]]
        by_layer[marker["type"], marker["layer"]] += 1
        by_place[place(marker["dbu"], groups, margin), net_kind(marker, layout)] += 1
        distance = seam_distance(marker["dbu"], x_edges, y_edges)
        on_seam += distance is not None and distance <= seam
        with_cell += bool(marker["cells"])

    # Report
    x_step, y_step = layout["grid"]["X"][2] / units, layout["grid"]["Y"][2] / units
    print(f"report       {options.report}")
    print(f"layout       {options.def_file}")
    print(f"die          {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um")
    print(f"gcells       {x_step:.3f} x {y_step:.3f} um, tiles of {TILE_GCELLS} gcells, windows {WINDOW_UM:.1f} um past each tile")
    print(f"macros       {len(groups['slice'])} slices, {len(groups['offset table'])} offset table, "
          f"{len(groups['SRAM'])} other SRAMs")
    print()
    types = sorted({marker["type"] for marker in markers})
    layers = sorted({marker["layer"] for marker in markers}, key=layer_order)
    table("type", by_layer, types, layers)
    kinds = NET_KINDS + (["no net"] if any(kind == "no net" for _, kind in by_place) else [])
    table("place", by_place, PLACES, kinds)

    print(f"markers that also name a cell: {with_cell}")
    for label, group in (("a slice", "slice"), ("the offset table", "offset table")):
        found = nearest(markers, groups[group])
        if found:
            print(f"nearest marker to {label}: {found[0] / units:.1f} um ({found[1]})")
    print(f"within {SEAM_UM * 1000:.0f} nm of a tile window edge: {on_seam} of {len(markers)}")
    print(f"ROUTER MARKERS: {len(markers)} markers, {on_seam} on tile window edges")


if __name__ == "__main__":
    main()
