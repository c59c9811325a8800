import argparse
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay
import numpy as np

parser = argparse.ArgumentParser(description="Write a PNG picture of the placement and routing in a database")
parser.add_argument("--odb", required=True, help="OpenROAD database")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=500)
parser.add_argument("--height", type=int, help="picture height in pixels, which sets the width instead")
parser.add_argument("--units", action="store_true", help="colour standard cells by top-level unit, with a key")
parser.add_argument("--routing", action="store_true", help="draw the signal wires on met1 to met4")
args = parser.parse_args()

# BOXES FROM THE DATABASE
# OpenROAD writes the boxes and, if asked, the wires. KLayout only draws them.
folder = tempfile.TemporaryDirectory(prefix="picture_")
boxes_file = os.path.join(folder.name, "boxes.txt")
dump = os.path.join(folder.name, "dump.py")
with open(dump, "w") as handle:
    handle.write(f"""
import re
import odb
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb({args.odb!r})
block = design.getBlock()
physical_only = re.compile("fill|tap|decap")
with open({boxes_file!r}, "w") as out:
    die = block.getDieArea()
    out.write(f"die {{die.xMin()}} {{die.yMin()}} {{die.xMax()}} {{die.yMax()}}\\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macro"
        elif (master.isCore() and not master.isFiller()
              and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER")
              and not physical_only.search(master.getName())):
            kind = "cell"
        else:
            continue
        box = inst.getBBox()
        name = inst.getName().replace("\\\\", "")
        out.write(f"{{kind}} {{box.xMin()}} {{box.yMin()}} {{box.xMax()}} {{box.yMax()}} {{name}}\\n")
    # Every segment is written and drawn, rather than a density map, as it takes seconds.
    if {args.routing!r}:
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        for net in block.getNets():
            wire = net.getWire()
            if net.isSpecial() or wire is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(piece):
                    shape = piece.shape
                    if not shape.isVia():
                        layer = shape.getTechLayer().getName()
                        out.write(f"wire {{shape.xMin()}} {{shape.yMin()}} {{shape.xMax()}} {{shape.yMax()}} {{layer}}\\n")
""")
result = subprocess.run(["openroad", "-threads", "1", "-python", "-exit", dump], capture_output=True, text=True)
if result.returncode != 0 or not os.path.exists(boxes_file):
    sys.exit(f"reading {args.odb} failed:\n{result.stdout}\n{result.stderr}")

# UNITS
# A cell's unit is the first level of its name with the indices folded, which gives the 16
# front ends one colour. Flat cells are either clock tree stages or other buffers.
UNIT_COLOURS = [0xe15759, 0xf28e2b, 0x59a14f, 0xedc948, 0x76b7b2, 0xff9da7, 0x9c755f, 0xb07aa1, 0xd4a6c8]
CLOCK_COLOUR = 0x202020
OTHER_COLOUR = 0xbab0ac
WIRE_COLOURS = {"met1": 0x1f3a93, "met2": 0xb0182a, "met3": 0x0b7a3e, "met4": 0x7b2d9b}
WIRE_ALPHA = 0.15
WIRE_ALPHA_BARE = 0.5


def unit_of(name):
    if "/" in name:
        return re.sub(r"\[\d+\]", "[*]", name.split("/")[0])
    if re.match(r"(clkbuf|clock)_", name):
        return "clock tree"
    return "other"


# LAYOUT OF BOXES
picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("picture")
cell_layer = picture.layer(db.LayerInfo(1, 0))
macro_layer = picture.layer(db.LayerInfo(2, 0))
die_layer = picture.layer(db.LayerInfo(3, 0))
counts = {"cell": 0, "macro": 0, "wire": 0}
cells = {}
wires = {layer: [] for layer in WIRE_COLOURS}
with open(boxes_file) as handle:
    for line in handle:
        kind, *numbers = line.split()
        if kind != "die":
            *numbers, name = numbers
        box = db.Box(*[int(number) for number in numbers])
        if kind == "die":
            die = box
            top.shapes(die_layer).insert(db.Region(box).sized(2000) - db.Region(box))
        elif kind == "wire":
            if name in wires:
                wires[name].append(box)
                counts["wire"] += 1
        elif kind == "macro":
            top.shapes(macro_layer).insert(box)
            counts["macro"] += 1
        else:
            cells.setdefault(unit_of(name) if args.units else "cell", []).append(box)
            counts["cell"] += 1
folder.cleanup()
if counts["macro"] == 0 or counts["cell"] == 0:
    sys.exit(f"found {counts['cell']} cells and {counts['macro']} macros")
if args.routing and counts["wire"] == 0:
    sys.exit(f"found no routing in {args.odb}")

# COLOURS
# Layer number to fill and frame colour. Units with under 1% of the cells join the others.
colours = {2: (0x6fa8dc, 0x3d6e99), 3: (0x000000, 0x000000)}
key = []
if args.units:
    large = [unit for unit in cells if unit not in ("clock tree", "other") and len(cells[unit]) >= counts["cell"] / 100]
    large = sorted(large, key=lambda unit: -len(cells[unit]))[:len(UNIT_COLOURS)]
    palette = dict(zip(large, UNIT_COLOURS)) | {"clock tree": CLOCK_COLOUR, "other": OTHER_COLOUR}
    for unit in list(cells):
        if unit not in palette:
            cells.setdefault("other", []).extend(cells.pop(unit))
    for number, (unit, colour) in enumerate(palette.items(), 10):
        if unit in cells:
            colours[number] = (colour, colour)
            top.shapes(picture.layer(db.LayerInfo(number, 0))).insert(db.Region(cells[unit]))
            key.append((number, unit))
    key.append((2, "SRAM macro"))
else:
    colours[1] = (0x8c8c8c, 0x8c8c8c)
    top.shapes(cell_layer).insert(db.Region(cells["cell"]))

# Wires get passes of their own and are blended with the cells below. Their key swatches
# sit on separate layers, drawn at full strength with the cells.
wire_layers = {}
if args.routing:
    for number, (layer, boxes) in enumerate(wires.items(), 30):
        wire_layers[number] = WIRE_COLOURS[layer]
        top.shapes(picture.layer(db.LayerInfo(number, 0))).insert(db.Region(boxes))
        colours[number + 10] = (WIRE_COLOURS[layer], WIRE_COLOURS[layer])
        key.append((number + 10, layer))

# SCALE
# The key is written in KLayout's bitmap font, about 8 pixels a character.
margin = 10
key_width = 60 + 8 * max(len(label) for _, label in key) if key else 0
if args.height:
    scale = die.height() / (args.height - 2 * margin)
else:
    scale = die.width() / (args.width - 2 * margin - key_width)
bounds = db.DBox(die.left - margin * scale, die.bottom - margin * scale,
                 die.right + (margin + key_width) * scale, die.top + margin * scale) * picture.dbu
width = round(bounds.width() / picture.dbu / scale)
height = round(bounds.height() / picture.dbu / scale)

# KEY
text_layer = picture.layer(db.LayerInfo(4, 0))
left = die.right + 30 * scale
for row, (number, label) in enumerate(key):
    middle = die.top - (row + 1) * 20 * scale
    swatch = db.Box(left, middle - 6 * scale, left + 12 * scale, middle + 6 * scale)
    top.shapes(picture.layer(db.LayerInfo(number, 0))).insert(swatch)
    text = db.Text(label, db.Trans(db.Vector(left + 20 * scale, middle)))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)
if key:
    colours[4] = (0x000000, 0x000000)

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for layer, (fill, frame) in list(colours.items()) + [(number, (0, 0)) for number in wire_layers]:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()


def render(layers, oversampling):
    iterator = view.begin_layers()
    while not iterator.at_end():
        iterator.current().visible = iterator.current().source_layer in layers
        iterator.next()
    data = view.get_pixels_with_options(width, height, 0, oversampling, 0, bounds).to_bytes()
    pixels = np.frombuffer(data, dtype=np.uint32, offset=8).reshape(height, width)
    channels = np.stack([(pixels >> shift) & 0xff for shift in (16, 8, 0)], axis=-1)
    return data[:8], channels.astype(float)


# BLEND
# Each metal is rendered black on white at three times the resolution, and a pixel's grey
# level gives the share of it under wires, full from one half up. Over cells the wires are
# kept faint to leave the unit colours readable, and over bare die they are stronger to show
# single routes.
header, image = render(colours.keys(), 2 if key else 1)
strength = np.where(image.min(axis=-1, keepdims=True) == 255, WIRE_ALPHA_BARE, WIRE_ALPHA)
for number, colour in wire_layers.items():
    _, coverage = render([number], 3)
    alpha = strength * np.minimum(1, 2 * (1 - coverage[:, :, :1] / 255))
    rgb = np.array([(colour >> shift) & 0xff for shift in (16, 8, 0)], dtype=float)
    image = image * (1 - alpha) + rgb * alpha
channels = np.rint(image).astype(np.uint32)
argb = 0xff000000 | channels[:, :, 0] << 16 | channels[:, :, 1] << 8 | channels[:, :, 2]
lay.PixelBuffer.from_bytes(header + argb.astype("<u4").tobytes()).write_png(args.output)
print(f"wrote {args.output}, {width} x {height} pixels, {counts['cell']} cells, {counts['macro']} macros, "
      f"{counts['wire']} wire segments")
