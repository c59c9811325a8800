import json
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
tech = design.getTech().getDB().getTech()
units = block.getDbUnitsPerMicron()
with open(settings.text("PLAN")) as handle:
    plan = json.load(handle)
die = block.getDieArea()
terms = {term.getName(): term for term in block.getBTerms()}
ports = dict(terms)


def bit(name, index):
    return f"{name}[{index}]"


def take(names):
    missing = [name for name in names if name not in terms]
    if missing:
        raise SystemExit(f"ports missing from the netlist: {missing[:8]}")
    return [terms.pop(name) for name in names]


# EDGES
# West: each track's channel pins together, state and restore bits side by side. Macro m
# holds tracks m and m + 8, macros 0 to 3 form region 0 and macros 4 to 7 region 1, and
# the pins of a region's tracks face its macros, in track order from south to north.
# East: the merged stream. North: AXI4-Lite, sync, interrupt. South: clocks, resets, test
# controls and scan.
regions = [[track for track in range(16) if track % 8 // 4 == region] for region in (0, 1)]
west = []
for region in regions:
    group = []
    for track in region:
        names = [bit("ch_byte", 8 * track + index) for index in range(8)]
        names += [bit("ch_byte_valid", track), bit("ch_resync", track), bit("ch_dropout", track)]
        for index in range(32):
            names += [bit("ch_state", 32 * track + index), bit("ch_restore_state", 32 * track + index)]
        names.append(bit("ch_restore_valid", track))
        group += take(names)
    west.append(group)

east = take([bit("m_data", index) for index in range(32)] + [bit("m_erasure", index) for index in range(4)]
            + ["m_valid", "m_ready"])

north_names = ["ds_sync", "irq"]
for prefix, width in (("s_axi_awaddr", 8), ("s_axi_awvalid", 0), ("s_axi_awready", 0),
                      ("s_axi_wdata", 32), ("s_axi_wstrb", 4), ("s_axi_wvalid", 0), ("s_axi_wready", 0),
                      ("s_axi_bresp", 2), ("s_axi_bvalid", 0), ("s_axi_bready", 0),
                      ("s_axi_araddr", 8), ("s_axi_arvalid", 0), ("s_axi_arready", 0),
                      ("s_axi_rdata", 32), ("s_axi_rresp", 2), ("s_axi_rvalid", 0), ("s_axi_rready", 0)):
    north_names += [bit(prefix, index) for index in range(width)] if width else [prefix]
north = take(north_names)

south_names = []
for chain in range(8):
    south_names += [bit("scan_in", chain), bit("scan_out", chain)]
south_names += ["rst_n", "clk", "s_axi_aclk", "s_axi_aresetn", "test_mode", "scan_en"]
for chain in range(8, 16):
    south_names += [bit("scan_in", chain), bit("scan_out", chain)]
south = take(south_names)

if terms:
    raise SystemExit(f"ports with no edge: {sorted(terms)[:8]}")


# TRACKS
def tracks(layer, vertical):
    track_grid = block.findTrackGrid(layer)
    return sorted(track_grid.getGridX() if vertical else track_grid.getGridY())


def place_group(terms_in_order, layer, vertical, centre, low, high):
    step = int(settings.number("PIN_TRACK_STEP")) * (2 if vertical else 1)
    candidates = [value for value in tracks(layer, vertical) if low <= value <= high]
    span = (len(terms_in_order) - 1) * step
    if span >= len(candidates):
        raise SystemExit(f"{len(terms_in_order)} pins do not fit between {low / units} and {high / units} um")
    nearest = min(range(len(candidates)), key=lambda index: abs(candidates[index] - centre))
    first = min(max(nearest - span // 2, 0), len(candidates) - 1 - span)
    positions = [candidates[first + index * step] for index in range(len(terms_in_order))]
    return positions


def make_pin(term, layer, vertical, position, edge):
    width = layer.getWidth()
    depth = int(settings.number("PIN_DEPTH") * units)
    half = width // 2
    if edge == "west":
        box = (die.xMin(), position - half, die.xMin() + depth, position + half)
    elif edge == "east":
        box = (die.xMax() - depth, position - half, die.xMax(), position + half)
    elif edge == "south":
        box = (position - half, die.yMin(), position + half, die.yMin() + depth)
    else:
        box = (position - half, die.yMax() - depth, position + half, die.yMax())
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


side_layer = tech.findLayer(settings.text("PIN_LAYER_SIDES"))
end_layer = tech.findLayer(settings.text("PIN_LAYER_ENDS"))
pin_plan = plan["pins"]


def at(value):
    return int(round(value * units))


# FROZEN PINS
# With FLOORPLAN_FROM every signal port takes the layers, shapes and places of the port of
# the same name in that database. The supply pins come from the grid stage.
frozen_path = settings.text("FLOORPLAN_FROM")
if frozen_path:
    frozen_db = odb.dbDatabase.create()
    odb.read_db(frozen_db, frozen_path)
    frozen = frozen_db.getChip().getBlock()
    frozen_ports = {term.getName(): term for term in frozen.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
    for names, found_in, missing_from in ((set(ports) - set(frozen_ports), "the netlist", frozen_path),
                                          (set(frozen_ports) - set(ports), frozen_path, "the netlist")):
        if names:
            raise SystemExit(f"{len(names)} ports of {found_in} are missing from {missing_from}, such as "
                             f"{', '.join(sorted(names)[:4])}")
    shapes = 0
    for name, term in sorted(ports.items()):
        source = frozen_ports[name]
        if source.getIoType() != term.getIoType() or not source.getBPins():
            raise SystemExit(f"port {name} is {source.getIoType()} with {len(source.getBPins())} pins in "
                             f"{frozen_path}, {term.getIoType()} in the netlist")
        for source_pin in source.getBPins():
            pin = odb.dbBPin_create(term)
            for box in source_pin.getBoxes():
                layer = tech.findLayer(box.getTechLayer().getName())
                odb.dbBox_create(pin, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                shapes += 1
            pin.setPlacementStatus(source_pin.getPlacementStatus())
else:
    # WEST
    # Each region's pins are centred as near its macros as its window allows.
    for group, centre, (low, high) in zip(west, pin_plan["west"], pin_plan["west_windows"]):
        for term, position in zip(group, place_group(group, side_layer, False, at(centre), at(low), at(high))):
            make_pin(term, side_layer, False, position, "west")

    # EAST
    for term, position in zip(east, place_group(east, side_layer, False, at(pin_plan["east"]),
                                                die.yMin(), die.yMax())):
        make_pin(term, side_layer, False, position, "east")

    # NORTH AND SOUTH
    for terms_in_order, edge in ((north, "north"), (south, "south")):
        centre = pin_plan.get("north_x", pin_plan["ends_x"]) if edge == "north" else pin_plan["ends_x"]
        positions = place_group(terms_in_order, end_layer, True, at(centre), die.xMin(), die.xMax())
        for term, position in zip(terms_in_order, positions):
            make_pin(term, end_layer, True, position, edge)

design.writeDb(settings.text("OUTPUT"))
print(f"pins: {len(west[0])} + {len(west[1])} west, {len(east)} east, {len(north)} north, {len(south)} south")
if frozen_path:
    print(f"pins from {frozen_path}: {len(ports)} ports, {shapes} shapes")
