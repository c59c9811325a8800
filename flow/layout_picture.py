import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Write a PNG picture of the placement in a database")
parser.add_argument("--odb", required=True, help="OpenROAD database")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=500)
args = parser.parse_args()

# BOXES FROM THE DATABASE
# OpenROAD writes each instance's box and kind; KLayout only draws them.
folder = tempfile.mkdtemp(prefix="picture_")
boxes_file = os.path.join(folder, "boxes.txt")
dump = os.path.join(folder, "dump.py")
with open(dump, "w") as handle:
    handle.write(f"""
import openroad
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb({args.odb!r})
block = design.getBlock()
with open({boxes_file!r}, "w") as out:
    die = block.getDieArea()
    out.write(f"die {{die.xMin()}} {{die.yMin()}} {{die.xMax()}} {{die.yMax()}}\\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macro"
        elif master.isCore() and not master.isFiller() and master.getType() != "CORE_WELLTAP":
            kind = "cell"
        else:
            continue
        box = inst.getBBox()
        out.write(f"{{kind}} {{box.xMin()}} {{box.yMin()}} {{box.xMax()}} {{box.yMax()}}\\n")
""")
result = subprocess.run(["openroad", "-python", "-exit", dump], capture_output=True, text=True)
if result.returncode != 0 or not os.path.exists(boxes_file):
    sys.exit(f"reading {args.odb} failed:\n{result.stdout}\n{result.stderr}")

# LAYOUT OF BOXES
# Standard cells in grey, macros in blue, the die outline in black.
picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("picture")
cell_layer = picture.layer(db.LayerInfo(1, 0))
macro_layer = picture.layer(db.LayerInfo(2, 0))
die_layer = picture.layer(db.LayerInfo(3, 0))
counts = {"cell": 0, "macro": 0}
with open(boxes_file) as handle:
    for line in handle:
        kind, *numbers = line.split()
        box = db.Box(*[int(number) for number in numbers])
        if kind == "die":
            top.shapes(die_layer).insert(db.Region(box).sized(2000) - db.Region(box))
        else:
            top.shapes(cell_layer if kind == "cell" else macro_layer).insert(box)
            counts[kind] += 1
if counts["macro"] == 0 or counts["cell"] == 0:
    sys.exit(f"found {counts['cell']} cells and {counts['macro']} macros")

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for layer, color in ((1, 0x8c8c8c), (2, 0x6fa8dc), (3, 0x000000)):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.bbox()
height = int(args.width * box.height() / max(box.width(), 1))
view.save_image(args.output, args.width, height)
print(f"wrote {args.output}, {args.width} x {height} pixels, {counts['cell']} cells, {counts['macro']} macros")
