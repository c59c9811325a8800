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
arrangement = settings.text("FLOORPLAN")
if arrangement not in ("A", "B"):
    raise SystemExit(f"FLOORPLAN {arrangement} is neither A nor B")


def on_grid(value):
    return round(value / grid) * grid


def dbu(value):
    return int(round(value * units))


def corners(box):
    return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


def box_text(values):
    return "(" + " ".join(f"{value:.3f}" for value in values) + ")"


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
# The die is frozen at revision A's RTL freeze. The core keeps a uniform margin, snapped
# to whole sites and rows, and must come out as the frozen core.
die_width, die_height = settings.numbers("DIE_SIZE")
margin = settings.number("CORE_MARGIN")
site = None
for library in design.getTech().getDB().getLibs():
    site = site or library.findSite(settings.text("PLACE_SITE"))
site_width = site.getWidth() / units
row_height = site.getHeight() / units
x0 = math.ceil(round(margin / site_width, 6)) * site_width
y0 = math.ceil(round(margin / row_height, 6)) * row_height
x1 = x0 + math.floor(round((die_width - margin - x0) / site_width, 6)) * site_width
y1 = y0 + math.floor(round((die_height - margin - y0) / row_height, 6)) * row_height
core = (x0, y0, x1, y1)
core_width = core[2] - core[0]
core_height = core[3] - core[1]
frozen_width, frozen_height = settings.numbers("CORE_SIZE")
if abs(core_width - frozen_width) > 0.001 or abs(core_height - frozen_height) > 0.001:
    raise SystemExit(f"core {core_width:.2f} x {core_height:.2f} um differs from the frozen core "
                     f"{frozen_width:.2f} x {frozen_height:.2f} um")
free_area = core_width * core_height - macro_area
utilization = cell_area / free_area

# The clock root goes to the die centre, so the centre must lie in free space.
centre = (die_width / 2, die_height / 2)

# FROZEN LAYOUT
# With FLOORPLAN_FROM the die, core, rows, macro places and placement blockages are taken
# from that database, revision A's final one for revision B. The plan is still made from
# the settings, and the stage stops wherever the two differ.
frozen_path = settings.text("FLOORPLAN_FROM")
frozen = None
die_box = [0.0, 0.0, die_width, die_height]
core_box = list(core)
if frozen_path:
    if not os.path.exists(frozen_path):
        raise SystemExit(f"FLOORPLAN_FROM {frozen_path} does not exist")
    frozen_db = odb.dbDatabase.create()
    odb.read_db(frozen_db, frozen_path)
    if frozen_db.getChip() is None or frozen_db.getChip().getBlock() is None:
        raise SystemExit(f"no block in {frozen_path}")
    frozen = frozen_db.getChip().getBlock()
    if frozen.getDbUnitsPerMicron() != units:
        raise SystemExit(f"{frozen_path} has {frozen.getDbUnitsPerMicron()} units per micron, the netlist {units}")
    die_box = [value / units for value in corners(frozen.getDieArea())]
    core_box = [value / units for value in corners(frozen.getCoreArea())]
    if [dbu(value) for value in die_box] != [0, 0, dbu(die_width), dbu(die_height)] \
            or [dbu(value) for value in core_box] != [dbu(value) for value in core]:
        raise SystemExit(f"die {box_text(die_box)} and core {box_text(core_box)} um of {frozen_path} differ "
                         f"from the planned die {box_text([0, 0, die_width, die_height])} and core {box_text(core)} um")

design.evalTclString(
    f"initialize_floorplan -site {settings.text('PLACE_SITE')} "
    f"-die_area {{0 0 {die_box[2]:.3f} {die_box[3]:.3f}}} "
    f"-core_area {{{core_box[0]:.3f} {core_box[1]:.3f} {core_box[2]:.3f} {core_box[3]:.3f}}}"
)
actual = block.getCoreArea()
if [actual.xMin(), actual.yMin(), actual.xMax(), actual.yMax()] != [dbu(value) for value in core]:
    raise SystemExit(f"the core was snapped to {actual.xMin()} {actual.yMin()} {actual.xMax()} {actual.yMax()}")
design.evalTclString("make_tracks")

# The database's rows were cut around the macros and keep-outs by its grid stage.
if frozen:
    for row in list(block.getRows()):
        odb.dbRow_destroy(row)
    for row in frozen.getRows():
        if row.getSite().getName() != site.getName():
            raise SystemExit(f"row {row.getName()} of {frozen_path} is on site {row.getSite().getName()}")
        origin = row.getOrigin()
        odb.dbRow_create(block, row.getName(), site, origin[0], origin[1], row.getOrient(), row.getDirection(),
                         row.getSiteCount(), row.getSpacing())

halo = settings.number("MACRO_HALO")
placed = {}
regions = []
keep_outs = []
partial = []


def place(number, x, y, orient):
    inst = macros[number]
    inst.setOrient(orient)
    inst.setLocation(dbu(x), dbu(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    placed[number] = {"name": inst.getName(), "x": box.xMin() / units, "y": box.yMin() / units,
                      "x1": box.xMax() / units, "y1": box.yMax() / units, "orient": orient}


# CANDIDATE A
# Two columns of four, unrotated. Rows 1 and 3 are mirrored so that both write channels
# face the din0 edges and the read channels face the dout1 edges. The channel heights come
# from revision B's contents; each macro row is then moved to put its top edge a little
# above a line of the grid that routed cleanly beside these macros.
if arrangement == "A":
    footprint = (macro_width, macro_height)
    centre_gap = settings.number("A_CENTRE_GAP")
    east_gap = settings.number("A_EAST_GAP")
    strip = core_width - 2 * macro_width - centre_gap - east_gap
    if strip < settings.number("A_WEST_STRIP_MIN"):
        raise SystemExit(f"core {core_width:.2f} um wide leaves a west strip of {strip:.2f} um")
    west_x = on_grid(core[0] + strip)
    east_x = on_grid(west_x + macro_width + centre_gap)
    strip = west_x - core[0]

    heights = settings.numbers("A_CHANNEL_HEIGHTS")
    if abs(sum(heights) + 4 * macro_height - core_height) > 0.5:
        raise SystemExit(f"channel heights add up to {sum(heights):.2f} um, the core leaves "
                         f"{core_height - 4 * macro_height:.2f} um")
    row_grid = settings.number("MACRO_ROW_GRID")
    row_offset = settings.number("MACRO_ROW_OFFSET")
    row_bottoms = []
    y = core[1]
    for row in range(4):
        y += heights[row]
        top = y + macro_height
        snapped_top = math.floor((top - row_offset) / row_grid + 0.5) * row_grid + row_offset
        row_bottoms.append(on_grid(snapped_top - macro_height))
        y += macro_height
    edges = [core[1]] + [edge for bottom in row_bottoms for edge in (bottom, bottom + macro_height)] + [core[3]]
    for index in range(5):
        regions.append({"name": f"C{index}", "kind": "channel", "box": [core[0], edges[2 * index], core[2],
                                                                       edges[2 * index + 1]]})
        height = edges[2 * index + 1] - edges[2 * index]
        if height < 0.5 * heights[index]:
            raise SystemExit(f"channel C{index} collapsed to {height:.2f} um")
    if not edges[4] <= centre[1] < edges[5]:
        raise SystemExit(f"die centre {centre[1]:.2f} um lies outside C2 ({edges[4]:.2f} to {edges[5]:.2f} um)")

    for number in range(8):
        row = number // 2
        place(number, west_x if number % 2 == 0 else east_x, row_bottoms[row], "MX" if row in (0, 2) else "R0")

    # The centre and east gaps beside each macro row, with the macro halo above and below,
    # are routing channels only. The strip beside each row is held to a low density, so
    # that it keeps the state stores and leaves its tracks to the wires past the row.
    strip_density = settings.number("A_STRIP_DENSITY")
    for row in range(4):
        y0 = row_bottoms[row] - halo
        y1 = row_bottoms[row] + macro_height + halo
        keep_outs.append({"name": f"row {row + 1} centre gap", "box": [west_x + macro_width, y0, east_x, y1]})
        keep_outs.append({"name": f"row {row + 1} east gap", "box": [east_x + macro_width, y0, core[2], y1]})
        partial.append({"name": f"row {row + 1} west strip", "box": [core[0], y0, west_x - halo, y1],
                        "max_density": strip_density})
        regions.append({"name": f"row {row + 1} west strip", "kind": "passage",
                        "box": [core[0], row_bottoms[row], west_x, row_bottoms[row] + macro_height]})
        regions.append({"name": f"row {row + 1} centre gap", "kind": "passage",
                        "box": [west_x + macro_width, row_bottoms[row], east_x, row_bottoms[row] + macro_height]})
        regions.append({"name": f"row {row + 1} east gap", "kind": "passage",
                        "box": [east_x + macro_width, row_bottoms[row], core[2], row_bottoms[row] + macro_height]})
    middle = [(edges[2 * index] + edges[2 * index + 1]) / 2 for index in range(5)]
    split = (middle[1] + middle[3]) / 2
    pin_shift = settings.number("A_WEST_PIN_SHIFT")
    ends_x = west_x + macro_width + centre_gap / 2
    pin_plan = {"west": [middle[1] - pin_shift, middle[3] + pin_shift], "west_windows": [[0.0, split], [split, die_height]],
                "east": middle[2], "ends_x": ends_x, "north_x": ends_x + settings.number("A_NORTH_PIN_OFFSET")}
    geometry = {"west_strip_um": round(strip, 3), "centre_gap_um": round(east_x - west_x - macro_width, 3),
                "east_gap_um": round(core[2] - east_x - macro_width, 3),
                "channel_heights_um": [round(edges[2 * index + 1] - edges[2 * index], 2) for index in range(5)]}

# CANDIDATE B
# Three columns of macros turned a quarter turn, holding 3, 2 and 3, so that port 0's
# data edge faces west and port 1's faces east. The middle column's middle slot stays free
# for the clock root, the deskew and the merge. Passages run between and beside the
# columns, channels between and beside the rows.
else:
    orient = settings.text("B_ORIENT")
    footprint = (macro_height, macro_width)
    passages = settings.numbers("B_PASSAGES")
    heights = settings.numbers("B_CHANNEL_HEIGHTS")
    if len(passages) != 4 or abs(sum(passages) + 3 * footprint[0] - core_width) > 0.5:
        raise SystemExit(f"passages {passages} do not fill the core width with three columns")
    if len(heights) != 4 or abs(sum(heights) + 3 * footprint[1] - core_height) > 0.5:
        raise SystemExit(f"channel heights {heights} do not fill the core height with three rows")
    column_x = []
    x = core[0]
    for column in range(3):
        x += passages[column]
        column_x.append(core[0] + round((x - core[0]) / site_width) * site_width)
        x += footprint[0]
    row_y = []
    y = core[1]
    for row in range(3):
        y += heights[row]
        row_y.append(core[1] + round((y - core[1]) / row_height) * row_height)
        y += footprint[1]
    slots = {}
    for entry in settings.text("B_MACRO_SLOTS").split():
        number, column, row = (int(value) for value in re.fullmatch(r"(\d):(\d),(\d)", entry).groups())
        slots[number] = (column - 1, row - 1)
    if sorted(slots) != list(range(8)) or len(set(slots.values())) != 8 or (1, 1) in slots.values():
        raise SystemExit(f"B_MACRO_SLOTS must give macros 0 to 7 eight distinct slots other than the middle one")
    for number, (column, row) in sorted(slots.items()):
        place(number, on_grid(column_x[column]), on_grid(row_y[row]), orient)

    slot = [column_x[1], row_y[1], column_x[1] + footprint[0], row_y[1] + footprint[1]]
    if not (slot[0] < centre[0] < slot[2] and slot[1] < centre[1] < slot[3]):
        raise SystemExit(f"die centre {centre} lies outside the free slot {slot}")

    edges_x = [core[0]] + [edge for x in column_x for edge in (x, x + footprint[0])] + [core[2]]
    edges_y = [core[1]] + [edge for y in row_y for edge in (y, y + footprint[1])] + [core[3]]
    names = ["west strip", "passage 1", "passage 2", "east strip"]
    for index in range(4):
        regions.append({"name": f"H{index}", "kind": "channel",
                        "box": [core[0], edges_y[2 * index], core[2], edges_y[2 * index + 1]]})
    for row in range(3):
        for index in range(4):
            regions.append({"name": f"row {row + 1} {names[index]}", "kind": "passage",
                            "box": [edges_x[2 * index], edges_y[2 * row + 1], edges_x[2 * index + 1],
                                    edges_y[2 * row + 2]]})
    regions.append({"name": "centre slot", "kind": "slot", "box": slot})
    west_spans = {}
    for number, (column, row) in slots.items():
        if column == 0:
            span = west_spans.setdefault(number // 4, [core[3], core[1]])
            span[0] = min(span[0], row_y[row])
            span[1] = max(span[1], row_y[row] + footprint[1])
    if sorted(west_spans) != [0, 1]:
        raise SystemExit("each region needs a macro in the west column to face its pins")
    # Each region's pins stay off the west-column macros of the other region.
    windows = [[0.0, min(centre[1], west_spans[1][0])], [max(centre[1], west_spans[0][1]), die_height]]
    pin_plan = {"west": [sum(west_spans[region]) / 2 for region in (0, 1)], "west_windows": windows,
                "east": centre[1], "ends_x": (edges_x[2] + edges_x[3]) / 2}
    geometry = {"passages_um": [round(edges_x[2 * index + 1] - edges_x[2 * index], 3) for index in range(4)],
                "channel_heights_um": [round(edges_y[2 * index + 1] - edges_y[2 * index], 2) for index in range(4)],
                "columns_x": column_x, "rows_y": row_y, "slot": slot,
                "slots": {number: [column + 1, row + 1] for number, (column, row) in slots.items()}}

# FROZEN MACROS
# Each macro takes the place and orientation of the instance of the same name in the
# database, and the plan must have put it there too.
if frozen:
    frozen_macros = {inst.getName(): inst for inst in frozen.getInsts() if inst.getMaster().isBlock()}
    own_macros = {inst.getName(): number for number, inst in macros.items()}
    if sorted(frozen_macros) != sorted(own_macros):
        raise SystemExit(f"macros {sorted(set(frozen_macros) ^ set(own_macros))} are not in both the netlist "
                         f"and {frozen_path}")
    for name, number in sorted(own_macros.items()):
        source = frozen_macros[name]
        inst = macros[number]
        if source.getMaster().getName() != inst.getMaster().getName():
            raise SystemExit(f"macro {name} is {source.getMaster().getName()} in {frozen_path}")
        inst.setPlacementStatus("PLACED")
        inst.setOrient(source.getOrient())
        inst.setLocation(*source.getLocation())
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        found = {"name": name, "x": box.xMin() / units, "y": box.yMin() / units,
                 "x1": box.xMax() / units, "y1": box.yMax() / units, "orient": source.getOrient()}
        if found != placed[number]:
            raise SystemExit(f"macro {number} lies at ({found['x']:.3f}, {found['y']:.3f}) {found['orient']} in "
                             f"{frozen_path}, the plan puts it at ({placed[number]['x']:.3f}, "
                             f"{placed[number]['y']:.3f}) {placed[number]['orient']}")
    for row in block.getRows():
        row_box = corners(row.getBBox())
        for inst in macros.values():
            box = corners(inst.getBBox())
            if row_box[0] < box[2] and row_box[2] > box[0] and row_box[1] < box[3] and row_box[3] > box[1]:
                raise SystemExit(f"row {row.getName()} of {frozen_path} runs under macro {inst.getName()}, "
                                 f"so the database comes from before the grid stage")

# KEEP-OUTS
# Hard blockages are routing channels only. A partial blockage caps the density that the
# global placer may reach under it.
for entry in keep_outs:
    odb.dbBlockage_create(block, *(dbu(value) for value in entry["box"]))
for entry in partial:
    blockage = odb.dbBlockage_create(block, *(dbu(value) for value in entry["box"]))
    blockage.setMaxDensity(100 * entry["max_density"])


def blockages(source_block):
    return sorted((*corners(blockage.getBBox()), round(blockage.getMaxDensity(), 3))
                  for blockage in source_block.getBlockages())


if frozen and blockages(block) != blockages(frozen):
    differences = sorted(set(blockages(block)) ^ set(blockages(frozen)))
    *edges, density = differences[0]
    raise SystemExit(f"{len(differences)} placement blockages differ between the plan and {frozen_path}, such as "
                     f"{box_text([value / units for value in edges])} um at {density}%")

design.writeDb(settings.text("OUTPUT"))

# RECORD
plan = {
    "floorplan": arrangement,
    "cell_area_um2": round(cell_area, 1),
    "macro_area_um2": round(macro_area, 1),
    "free_area_um2": round(free_area, 1),
    "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
    "core": [round(value, 3) for value in core],
    "centre": list(centre),
    "utilization": round(utilization, 4),
    "macro_width": footprint[0],
    "macro_height": footprint[1],
    "macros": placed,
    "regions": regions,
    "keep_outs": keep_outs,
    "partial_blockages": partial,
    "pins": pin_plan,
    **geometry,
}
with open(settings.text("PLAN"), "w") as handle:
    json.dump(plan, handle, indent=1)

print(f"floorplan {arrangement}: die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
print(f"cell area {cell_area:.1f} um2 over a free area of {free_area:.1f} um2, utilization {utilization * 100:.2f}%")
for name, value in geometry.items():
    if name.endswith("_um"):
        print(f"{name}: {value}")
for number, entry in sorted(placed.items()):
    print(f"macro {number} at ({entry['x']:.3f}, {entry['y']:.3f}) {entry['orient']}")
if frozen:
    print(f"from {frozen_path}: die, core, {len(block.getRows())} rows and {len(macros)} macros, "
          f"{len(keep_outs) + len(partial)} placement blockages as planned")
