# ===========================================================================
# gds_vias.py  Via cells of a merged GDS against the DEF
# ===========================================================================

# klayout -b -r gds_vias.py -rd design=TOP -rd def=DEF -rd gds=GDS

import re
import sys

import klayout.db as db

names = ("design", "def", "gds")
missing = [name for name in names if name not in globals()]
if missing:
    print(f"FAIL gds_vias.py: missing -rd {', '.join(missing)}")
    sys.exit(1)

# ASAP7 stream layers
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
          "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}


def fail(message):
    print(f"FAIL gds_vias.py: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Vias of the DEF
# ---------------------------------------------------------------------------

def rule_boxes(name, entry):
    fields = {}
    for key, count in (("LAYERS", 3), ("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2)):
        match = re.search(key + r"((?:\s+\S+){%d})" % count, entry)
        if match is None and key != "ROWCOL":
            fail(f"{name} has no {key}")
        fields[key] = match[1].split() if match else ["1", "1"]
    if re.search(r"\+\s*(ORIGIN|OFFSET|PATTERN)", entry):
        fail(f"{name} uses ORIGIN, OFFSET or PATTERN, which this check does not read")
    bottom, cut, top = fields["LAYERS"]
    width, height = map(int, fields["CUTSIZE"])
    space_x, space_y = map(int, fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"])
    rows, columns = map(int, fields["ROWCOL"])
    span_x = columns * width + (columns - 1) * space_x
    span_y = rows * height + (rows - 1) * space_y
    left, low = -span_x // 2, -span_y // 2
    boxes = [(bottom, left - bottom_x, low - bottom_y, left + span_x + bottom_x, low + span_y + bottom_y),
             (top, left - top_x, low - top_y, left + span_x + top_x, low + span_y + top_y)]
    for row in range(rows):
        for column in range(columns):
            x = left + column * (width + space_x)
            y = low + row * (height + space_y)
            boxes.append((cut, x, y, x + width, y + height))
    return boxes


try:
    with open(globals()["def"]) as source:
        text = source.read()
except OSError as error:
    fail(str(error))

units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
section = re.search(r"^VIAS (\d+) ;$(.*?)^END VIAS$", text, re.M | re.S)
if units is None or section is None:
    fail("the DEF has no UNITS or no VIAS section")
units = int(units[1])

wanted = {}
for entry in section[2].split(";"):
    if not entry.strip():
        continue
    name = entry.split()[1]
    boxes = [(layer, *map(int, corners)) for layer, *corners in
             re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
    if "VIARULE" in entry:
        boxes += rule_boxes(name, entry)
    if not boxes:
        fail(f"{name} has neither RECT nor VIARULE")
    unknown = sorted({box[0] for box in boxes} - LAYERS.keys())
    if unknown:
        fail(f"{name} is on layers {', '.join(unknown)}, which have no stream layer here")
    wanted[name] = boxes
if len(wanted) != int(section[1]):
    fail(f"the VIAS section counts {section[1]} vias and holds {len(wanted)}")

# ---------------------------------------------------------------------------
# Via cells of the GDS
# ---------------------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(str(error))
top = layout.cell(design)
if top is None:
    fail(f"{gds} has no cell {design}")
children = {layout.cell(index).name: layout.cell(index) for index in top.each_child_cell()}
scale = units * layout.dbu

faults = []
for name, boxes in sorted(wanted.items()):
    cell = children.get("VIA_" + name)
    if cell is None:
        faults.append(f"{name}: no cell VIA_{name} under {design}")
        continue
    used = {box[0] for box in boxes}
    for layer_name, number in LAYERS.items():
        drawn = db.Region(cell.begin_shapes_rec(layout.layer(number, 0)))
        expected = db.Region([db.Box(*(round(value / scale) for value in box[1:]))
                              for box in boxes if box[0] == layer_name])
        if layer_name not in used and drawn.is_empty():
            continue
        if not (expected ^ drawn).is_empty():
            faults.append(f"{name} on {layer_name}: DEF {expected.bbox().to_dtype(layout.dbu)}, "
                          f"GDS {drawn.bbox().to_dtype(layout.dbu)}")

if faults:
    print(f"FAIL gds_vias.py: {len(faults)} of {len(wanted)} vias differ from the DEF")
    for fault in faults[:20]:
        print(f"  {fault}")
    sys.exit(1)
print(f"gds_vias.py: {len(wanted)} vias of {design} drawn as the DEF defines them")
