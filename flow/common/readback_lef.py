import re
import sys

import klayout.db as db

# GDS layers of the ASAP7 platform's layer map
METALS = {f"M{n}": 10 * n if n > 1 else 19 for n in range(1, 10)}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
OUTLINE_LAYER = (235, 0)
M6_OFFSET = 0.016
M6_PITCH = 0.064
M6_HALF_WIDTH = 0.016

lef_path, gds_path = sys.argv[1], sys.argv[2]
reserve_area = [float(value) for value in sys.argv[3].split()] if len(sys.argv) > 3 and sys.argv[3] else None
failures = []


def fail(message):
    failures.append(message)
    print("FAIL", message)


# LEF
lef = open(lef_path).read()
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", lef, re.S | re.M)
name, body = macro.group(1), macro.group(2)
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", body).groups())


def rects_by_layer(text):
    found = {}
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return found


lef_pins = {}
for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
    lef_pins[pin] = (re.search(r"USE (\S+) ;", pin_body).group(1), rects_by_layer(pin_body))
obstructions = rects_by_layer(re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M).group(1))

# GDS
layout = db.Layout()
layout.read(gds_path)
top = layout.cell(name)
if top is None:
    sys.exit(f"FAIL no cell {name} in {gds_path}")
dbu = layout.dbu
outline = db.Region(top.begin_shapes_rec(layout.layer(*OUTLINE_LAYER))).bbox()
gds_size = (outline.width() * dbu, outline.height() * dbu)
print(f"outline LEF {width} x {height} um, GDS {gds_size[0]:.3f} x {gds_size[1]:.3f} um")
if outline.left != 0 or outline.bottom != 0 or abs(gds_size[0] - width) > dbu or abs(gds_size[1] - height) > dbu:
    fail(f"outline differs: LEF {width} x {height}, GDS {outline}")


def edge(box):
    x1, y1, x2, y2 = box
    sides = [("west", x1), ("east", width - x2), ("south", y1), ("north", height - y2)]
    return min(sides, key=lambda side: side[1])[0]


gds_pins = {}
for layer_name, layer_number in METALS.items():
    shapes = top.shapes(layout.layer(layer_number, PIN_DATATYPE))
    pins = db.Region(shapes)
    for text in top.shapes(layout.layer(layer_number, LABEL_DATATYPE)).each():
        if not text.is_text():
            continue
        point = db.Box(text.text.trans.disp, text.text.trans.disp).enlarged(1, 1)
        for polygon in pins.interacting(db.Region(point)).each():
            box = polygon.bbox()
            gds_pins.setdefault(text.text.string, []).append(
                (layer_name, tuple(value * dbu for value in (box.left, box.bottom, box.right, box.top))))
    boxes = [polygon.bbox() for polygon in pins.each()]
    gds_pins["*" + layer_name] = [tuple(value * dbu for value in (box.left, box.bottom, box.right, box.top))
                                  for box in boxes]

# SIGNAL PINS
signals = {pin: rects for pin, (use, rects) in lef_pins.items() if use == "SIGNAL"}
supplies = {pin: rects for pin, (use, rects) in lef_pins.items() if use in ("POWER", "GROUND")}
gds_signals = {pin for pin in gds_pins if not pin.startswith("*") and pin not in supplies}
for pin in sorted(set(signals) ^ gds_signals):
    fail(f"pin {pin} only in the {'LEF' if pin in signals else 'GDS'}")

by_edge = {}
for pin in sorted(set(signals) & gds_signals):
    lef_shapes = [(layer, rect) for layer, rects in signals[pin].items() for rect in rects]
    if len(lef_shapes) != 1 or len(gds_pins[pin]) != 1:
        fail(f"pin {pin} has {len(lef_shapes)} LEF and {len(gds_pins[pin])} GDS shapes")
        continue
    (lef_layer, lef_rect), (gds_layer, gds_rect) = lef_shapes[0], gds_pins[pin][0]
    if lef_layer != gds_layer or edge(lef_rect) != edge(gds_rect):
        fail(f"pin {pin}: LEF {lef_layer} {edge(lef_rect)}, GDS {gds_layer} {edge(gds_rect)}")
    elif max(abs(a - b) for a, b in zip(lef_rect, gds_rect)) > dbu:
        fail(f"pin {pin}: LEF {lef_rect}, GDS {gds_rect}")
    key = (edge(lef_rect), lef_layer)
    by_edge[key] = by_edge.get(key, 0) + 1
for (side, layer), count in sorted(by_edge.items()):
    print(f"signal pins {side} {layer} {count}")

# SUPPLY PINS
# Both nets' labels sit on their own shapes, so the supply shapes are compared
# per layer as one set.
for layer in sorted({layer for rects in supplies.values() for layer in rects}):
    lef_boxes = sorted(rect for rects in supplies.values() for rect in rects.get(layer, []))
    gds_boxes = sorted(gds_pins["*" + layer])
    gds_boxes = [box for box in gds_boxes if not any(
        shape == box for pin in gds_signals for _, shape in gds_pins[pin])]
    same = len(lef_boxes) == len(gds_boxes) and all(
        max(abs(a - b) for a, b in zip(one, two)) <= dbu for one, two in zip(lef_boxes, gds_boxes))
    print(f"supply pins {layer} {' '.join(sorted(supplies))}: LEF {len(lef_boxes)}, GDS {len(gds_boxes)} shapes")
    if not same:
        fail(f"supply pins on {layer} differ between LEF and GDS")

# M6 RESERVATION
# Each track whose index is divisible by 3 and that lies inside the reserved
# area must be open, as wide as the gap to the wires on its neighbours, and no
# M6 metal of the layout may lie in an opening.
x1, y1, x2, y2 = reserve_area or (0.0, 0.0, width, height)
units = round(1 / dbu)
die = db.Region(db.Box(0, 0, round(width * units), round(height * units)))
m6_obs = db.Region()
for rect in obstructions.get("M6", []):
    m6_obs.insert(db.Box(*(round(value * units) for value in rect)))
open_space = die - m6_obs
gap = M6_PITCH - M6_HALF_WIDTH
expected = db.Region()
tracks = 0
index = 0
while M6_OFFSET + index * M6_PITCH < height:
    y = M6_OFFSET + index * M6_PITCH
    if index % 3 == 0 and y - M6_HALF_WIDTH >= y1 - 1e-9 and y + M6_HALF_WIDTH <= y2 + 1e-9:
        expected.insert(db.Box(round(x1 * units), round((y - gap) * units), round(x2 * units), round((y + gap) * units)))
        tracks += 1
    index += 1
expected = expected & die
print(f"M6 openings {open_space.count()}, reserved tracks {tracks}")
if not (open_space ^ expected).is_empty():
    fail(f"M6 openings differ from the reserved tracks, first at {next((open_space ^ expected).each()).bbox()}")

m6_metal = db.Region(top.begin_shapes_rec(layout.layer(METALS["M6"], 0)))
intruders = m6_metal & open_space
print(f"M6 shapes in openings {intruders.count()}")
if not intruders.is_empty():
    fail(f"M6 metal inside the reserved tracks, first at {next(intruders.each()).bbox()}")

# MERGED LAYOUTS
# A block's cell in the merged GDS must hold the block's own layout: every cell
# below it the same geometry on every layer, and the same instances. Shapes are
# compared merged, because the flow's merge adds the shapes of a cell that both
# layouts define to the one cell, which doubles them without changing the mask.
def geometry(cell_layout, cell):
    found = {}
    for index in cell_layout.layer_indexes():
        if cell.shapes(index).size():
            info = cell_layout.get_info(index)
            found[(info.layer, info.datatype)] = db.Region(cell.shapes(index)).merged()
    return found


def instances(cell_layout, cell):
    return sorted((cell_layout.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst())


for merged in sys.argv[4:]:
    block_name, block_path = merged.split("=")
    block_layout = db.Layout()
    block_layout.read(block_path)
    own_top = block_layout.cell(block_name)
    differing = []
    doubled = 0
    for index in [own_top.cell_index()] + list(own_top.called_cells()):
        own = block_layout.cell(index)
        inner = layout.cell(own.name)
        if inner is None:
            differing.append(own.name)
            continue
        inner_shapes, own_shapes = geometry(layout, inner), geometry(block_layout, own)
        if inner_shapes.keys() != own_shapes.keys() or instances(layout, inner) != instances(block_layout, own) \
                or any(not (inner_shapes[key] ^ own_shapes[key]).is_empty() for key in own_shapes):
            differing.append(own.name)
        doubled += sum(inner.shapes(i).size() for i in layout.layer_indexes()) \
            - sum(own.shapes(i).size() for i in block_layout.layer_indexes())
    print(f"merged {block_name}: {len(own_top.called_cells()) + 1} cells compared, {len(differing)} differ, "
          f"{doubled} more shapes in the merged cells")
    if differing:
        fail(f"{block_name} in the merged GDS differs from {block_path} in {differing[:5]}")

print("LEF READBACK", "FAIL" if failures else "PASS", name)
sys.exit(1 if failures else 0)
