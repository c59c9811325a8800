import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.environ["FLOW_DIR"])
import settings

tech_view = Tech()
design = Design(tech_view)
design.readDb(settings.text("INPUT"))
block = design.getBlock()
units = block.getDbUnitsPerMicron()
grid = settings.number("MANUFACTURING_GRID")


def on_grid(value):
    return round(value / grid) * grid


def dbu(value):
    return int(round(value * units))


# MEASURED AREA
# Utilization is the cell area entering placement over the core minus the macros, so
# taps, the clock tree and repair buffers come on top of it.
cell_area = 0.0
macros = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() == settings.text("SRAM_NAME"):
        found = re.search(r"g_slice\\?\[(\d+)\\?\]", inst.getName())
        if not found:
            raise SystemExit(f"macro {inst.getName()} carries no slice number")
        macros[int(found.group(1))] = inst
    elif master.isBlock():
        raise SystemExit(f"unexpected block {inst.getName()} of {master.getName()}")
    else:
        cell_area += master.getWidth() * master.getHeight() / units**2
if sorted(macros) != list(range(8)):
    raise SystemExit(f"expected macros 0 to 7, found {sorted(macros)}")
master = macros[0].getMaster()
macro_width = master.getWidth() / units
macro_height = master.getHeight() / units
macro_area = 8 * macro_width * macro_height

# OUTLINE
# The die is 3:2 with a uniform margin. Solve for the die width whose core holds the free
# area at the planned utilization plus the macros, then widen it in small steps until the
# core, once snapped to whole sites and rows, is large enough.
utilization = settings.number("UTILIZATION")
aspect = settings.number("DIE_ASPECT")
margin = settings.number("CORE_MARGIN")
site = None
for library in design.getTech().getDB().getLibs():
    site = site or library.findSite(settings.text("PLACE_SITE"))
site_width = site.getWidth() / units
row_height = site.getHeight() / units


def snapped_core(width):
    x0 = math.ceil(round(margin / site_width, 6)) * site_width
    y0 = math.ceil(round(margin / row_height, 6)) * row_height
    x1 = x0 + math.floor(round((width - margin - x0) / site_width, 6)) * site_width
    y1 = y0 + math.floor(round((width * aspect - margin - y0) / row_height, 6)) * row_height
    return (x0, y0, x1, y1)


def free_area(box):
    return (box[2] - box[0]) * (box[3] - box[1]) - macro_area


core_target = cell_area / utilization + macro_area
b = -2 * margin * (1 + aspect)
c = 4 * margin**2 - core_target
die_width = math.floor((-b + math.sqrt(b * b - 4 * aspect * c)) / (2 * aspect) / 0.02) * 0.02
while cell_area / free_area(snapped_core(die_width)) > utilization:
    die_width += 0.02
die_height = die_width * aspect
core = snapped_core(die_width)
core_width = core[2] - core[0]
core_height = core[3] - core[1]

# COLUMNS
# The west strip takes what is left beside the two macro columns and the gaps. Below the
# narrowest core the east gap moves out into the die margin and the east column sits
# flush with the core edge.
centre_gap = settings.number("CENTRE_GAP")
east_gap = settings.number("EAST_GAP")
strip = core_width - 2 * macro_width - centre_gap - east_gap
east_gap_inside = True
if strip < settings.number("WEST_STRIP_MIN"):
    east_gap_inside = False
    strip = core_width - 2 * macro_width - centre_gap
    if strip < settings.number("WEST_STRIP_MIN"):
        raise SystemExit(f"core {core_width:.2f} um wide leaves a west strip of {strip:.2f} um")
west_x = on_grid(core[0] + strip)
east_x = on_grid(west_x + macro_width + centre_gap)
if not east_gap_inside:
    east_x = on_grid(core[2] - macro_width)
    west_x = on_grid(east_x - centre_gap - macro_width)
strip = west_x - core[0]

# ROWS
# Channel heights keep the planned proportions and share out the height the macros leave.
# Each macro row is then moved to put its top edge a little above a line of the grid that
# routed cleanly beside these macros.
nominal = settings.numbers("CHANNEL_HEIGHTS")
scale = (core_height - 4 * macro_height) / sum(nominal)
row_grid = settings.number("MACRO_ROW_GRID")
row_offset = settings.number("MACRO_ROW_OFFSET")
row_bottoms = []
y = core[1]
for row in range(4):
    y += nominal[row] * scale
    top = y + macro_height
    snapped_top = math.floor((top - row_offset) / row_grid + 0.5) * row_grid + row_offset
    row_bottoms.append(on_grid(snapped_top - macro_height))
    y += macro_height
channels = []
edges = [core[1]] + [edge for bottom in row_bottoms for edge in (bottom, bottom + macro_height)] + [core[3]]
for index in range(5):
    channels.append({"name": f"C{index}", "y0": edges[2 * index], "y1": edges[2 * index + 1]})
for index, channel in enumerate(channels):
    if channel["y1"] - channel["y0"] < 0.5 * nominal[index] * scale:
        raise SystemExit(f"channel {channel['name']} collapsed to {channel['y1'] - channel['y0']:.2f} um")

# CORE AND ROWS
design.evalTclString(
    f"initialize_floorplan -site {settings.text('PLACE_SITE')} "
    f"-die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}"
)
actual = block.getCoreArea()
if [actual.xMin(), actual.yMin(), actual.xMax(), actual.yMax()] != [dbu(value) for value in core]:
    raise SystemExit(f"the core was snapped to {actual.xMin()} {actual.yMin()} {actual.xMax()} {actual.yMax()}")
design.evalTclString("make_tracks")

# MACROS
# Rows 1 and 3 are mirrored so that both write channels face the din0 edges and the
# read channels face the dout1 edges.
placed = {}
for number, inst in sorted(macros.items()):
    row = number // 2
    x = west_x if number % 2 == 0 else east_x
    orient = "MX" if row in (0, 2) else "R0"
    inst.setOrient(orient)
    inst.setLocation(dbu(x), dbu(row_bottoms[row]))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    placed[number] = {"name": inst.getName(), "x": box.xMin() / units, "y": box.yMin() / units, "orient": orient}

# KEEP-OUTS
# The centre and east gaps beside each macro row, with the macro halo above and below,
# are routing channels only.
halo = settings.number("MACRO_HALO")
gaps = []
for row in range(4):
    y0 = row_bottoms[row] - halo
    y1 = row_bottoms[row] + macro_height + halo
    gaps.append(("centre", west_x + macro_width, y0, east_x, y1))
    if east_gap_inside:
        gaps.append(("east", east_x + macro_width, y0, core[2], y1))
for name, x0, y0, x1, y1 in gaps:
    odb.dbBlockage_create(block, dbu(x0), dbu(y0), dbu(x1), dbu(y1))

design.writeDb(settings.text("OUTPUT"))

# RECORD
plan = {
    "cell_area_um2": round(cell_area, 1),
    "macro_area_um2": round(macro_area, 1),
    "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
    "core": [round(value, 3) for value in core],
    "utilization": round(cell_area / free_area(core), 4),
    "west_strip_um": round(strip, 3),
    "east_gap_inside": east_gap_inside,
    "macro_width": macro_width,
    "macro_height": macro_height,
    "columns": [west_x, east_x],
    "channels": channels,
    "macros": placed,
    "gaps": [{"side": side, "box": [x0, y0, x1, y1]} for side, x0, y0, x1, y1 in gaps],
}
with open(settings.text("PLAN"), "w") as handle:
    json.dump(plan, handle, indent=1)

print(f"cell area {cell_area:.1f} um2, free area {cell_area / utilization:.1f} um2")
print(f"die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
print(f"west strip {strip:.2f} um, east gap {'inside the core' if east_gap_inside else 'in the die margin'}")
print(f"utilization {plan['utilization'] * 100:.2f}% of the free area")
for channel in channels:
    print(f"{channel['name']}: y {channel['y0']:.2f} to {channel['y1']:.2f}, {channel['y1'] - channel['y0']:.2f} um")
