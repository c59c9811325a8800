import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
layout_command = commands.add_parser("layout", help="the layout of a GDS file")
layout_command.add_argument("--gds", required=True)
layout_command.add_argument("--lyp", required=True)
layout_command.add_argument("--width", type=int, default=600)
layout_command.add_argument("--out", required=True)
congestion_command = commands.add_parser("congestion", help="the global route's use of each gcell")
congestion_command.add_argument("--map", required=True, help="congestion_map.tsv from the global route")
congestion_command.add_argument("--plan", required=True, help="plan.json of the floorplan, for the macro outlines")
congestion_command.add_argument("--scale", type=int, default=2, help="pixels per gcell")
congestion_command.add_argument("--out", required=True)
arguments = parser.parse_args()


def write_png(path, pixels):
    rows = b"".join(b"\x00" + row.tobytes() for row in pixels)
    height, width, _ = pixels.shape

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# LAYOUT
if arguments.command == "layout":
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.read(arguments.gds)
    view = lay.LayoutView()
    view.load_layout(arguments.gds)
    view.load_layer_props(arguments.lyp)
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().bbox()
    height = round(arguments.width * box.height() / box.width())
    view.save_image(arguments.out, arguments.width, height)
    print(f"{arguments.out}: {arguments.width} x {height} pixels")
    sys.exit(0)

# CONGESTION
# Each gcell shows its use over its capacity, summed over the routing layers: green when
# free, yellow at half, red when full and dark red beyond. The router counts a macro's
# obstruction as use, so gcells over a macro are grey unless the route overfills them.
import json

plan = json.loads(Path(arguments.plan).read_text())
macro_boxes = [(macro["x"], macro["y"], macro["x"] + plan["macro_width"], macro["y"] + plan["macro_height"])
               for macro in plan["macros"].values()]
capacities = {}
usages = {}
centres = {}
with open(arguments.map) as table:
    header = table.readline().split()
    if header != ["x0", "y0", "x1", "y1", "layer", "capacity", "usage"]:
        sys.exit(f"{arguments.map}: unexpected header {header}")
    for line in table:
        x0, y0, x1, y1, layer, capacity, usage = line.split()
        key = (float(x0), float(y0))
        centres[key] = ((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
        capacities[key] = capacities.get(key, 0.0) + float(capacity)
        usages[key] = usages.get(key, 0.0) + float(usage)
if not capacities:
    sys.exit(f"{arguments.map}: no gcells")
cells = {}
for key, capacity in capacities.items():
    usage = usages[key]
    x, y = centres[key]
    if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in macro_boxes):
        cells[key] = np.inf if usage > capacity else np.nan
    else:
        cells[key] = usage / capacity if capacity else (np.inf if usage else np.nan)

xs = sorted({key[0] for key in cells})
ys = sorted({key[1] for key in cells})
column = {x: i for i, x in enumerate(xs)}
row = {y: len(ys) - 1 - j for j, y in enumerate(ys)}
ratios = np.full((len(ys), len(xs)), np.nan)
for (x, y), ratio in cells.items():
    ratios[row[y], column[x]] = ratio

stops = np.array([0.0, 0.5, 1.0, 1.5])
colours = np.array([[40, 160, 60], [240, 220, 40], [220, 40, 30], [90, 0, 0]], dtype=float)
clipped = np.clip(np.nan_to_num(ratios, nan=0.0, posinf=1.5), 0.0, 1.5)
pixels = np.stack([np.interp(clipped, stops, colours[:, channel]) for channel in range(3)], axis=-1)
pixels[np.isnan(ratios)] = (150, 150, 150)
pixels = np.kron(pixels, np.ones((arguments.scale, arguments.scale, 1))).astype(np.uint8)
write_png(arguments.out, pixels)
full = np.nansum(ratios > 1.0)
print(f"{arguments.out}: {len(xs)} x {len(ys)} gcells, {full} over capacity on some layer")
