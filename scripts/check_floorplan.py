import argparse
import math
import os
import re
import sys
import tomllib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--settings", required=True)
parser.add_argument("--netlist", required=True, help="database entering placement, after scan replacement")
parser.add_argument("--placed", required=True)
parser.add_argument("--limits", required=True)
parser.add_argument("--routed", action="store_true", help="the placed database is routed, and its wires are checked")
parser.add_argument("--floorplan", help="the arrangement built, if not the one that the settings give")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def passed(message):
    print("ok   " + message)


# SETTINGS
# Plain make assignments, with line continuations and references to other settings or to
# the environment.
def read_settings(path):
    values = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        found = re.fullmatch(r"([A-Z_]+)\s*=\s*(.*)", line)
        if not found:
            raise SystemExit(f"unparsed line in {path}: {line}")
        value = re.sub(r"\$\((\w+)\)", lambda match: values.get(match.group(1), os.environ.get(match.group(1), "")),
                       found.group(2))
        values[found.group(1)] = " ".join(value.split())
    return values


settings = read_settings(arguments.settings)
if arguments.floorplan:
    settings["FLOORPLAN"] = arguments.floorplan
with open(arguments.limits, "rb") as handle:
    limits = tomllib.load(handle)


def number(name):
    return float(settings[name])


def load(path):
    if not os.path.exists(path):
        raise SystemExit(f"missing database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


netlist_db, netlist = load(arguments.netlist)
placed_db, placed = load(arguments.placed)
units = placed.getDbUnitsPerMicron()
grid = number("MANUFACTURING_GRID")
sram = settings["SRAM_NAME"]


def box_um(box):
    return [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]


def near(a, b, tolerance=0.001):
    return abs(a - b) <= tolerance


def area(master):
    return master.getWidth() * master.getHeight() / units**2


# UTILIZATION
# The plan's definition: cell area of the netlist entering placement over the core area
# less the macros. The outline is frozen, so a netlist may come in under the figure that
# set it, never over.
cell_area = sum(area(inst.getMaster()) for inst in netlist.getInsts() if not inst.getMaster().isBlock())
macros = [inst for inst in placed.getInsts() if inst.getMaster().getName() == sram]
die = box_um(placed.getDieArea())
core = box_um(placed.getCoreArea())
macro_area = sum(area(inst.getMaster()) for inst in macros)
free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
utilization = cell_area / free
target = number("UTILIZATION")
if utilization <= target + 0.0001:
    passed(f"utilization {utilization:.4f} of the free area, at most {target}")
else:
    fail(f"utilization {utilization:.4f} of the free area, more than {target}")

# PLACED DENSITY
# Everything placed in the database but fill cells, over the same free area. This one has
# no bar: taps, the tree, repair and diodes come on top of the planned utilization.
placed_area = 0.0
for inst in placed.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or master.getName().startswith("sky130_fd_sc_hd__fill"):
        continue
    placed_area += area(master)
print(f"INFO placed density {placed_area / free:.4f} of the free area ({placed_area:.0f} um2 of cells)")

# OUTLINE
# The die is frozen, 3:2 and taller than wide, and the core is the frozen core.
die_width = die[2] - die[0]
die_height = die[3] - die[1]
aspect = number("DIE_ASPECT")
frozen_die = [float(value) for value in settings["DIE_SIZE"].split()]
if near(die_width, frozen_die[0]) and near(die_height, frozen_die[1]) and near(die_height / die_width, aspect, 0.0005):
    passed(f"die {die_width:.2f} x {die_height:.2f} um, {die_height / die_width:.4f}")
else:
    fail(f"die {die_width:.2f} x {die_height:.2f} um, frozen {settings['DIE_SIZE']} um and {aspect} taller than wide")
frozen_core = [float(value) for value in settings["CORE_SIZE"].split()]
margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
margin = number("CORE_MARGIN")
if not all(margin - 0.001 <= value <= margin + 2.72 for value in margins):
    fail("core margins " + ", ".join(f"{value:.2f}" for value in margins) + f" um, planned {margin}")
elif not (near(core[2] - core[0], frozen_core[0]) and near(core[3] - core[1], frozen_core[1])):
    fail(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, frozen {settings['CORE_SIZE']} um")
else:
    passed("core margins " + ", ".join(f"{value:.2f}" for value in margins) + " um")

# MACROS
# Candidate A: macro m in row m / 2 + 1, west column for even m, rows 1 and 3 mirrored.
# Candidate B: macro m in the slot that B_MACRO_SLOTS gives it, every macro turned alike,
# and the middle slot free.
arrangement = settings["FLOORPLAN"]
if arrangement not in ("A", "B"):
    raise SystemExit(f"FLOORPLAN {arrangement} is neither A nor B")
numbered = {}
for inst in macros:
    found = re.search(r"g_slice\\?\[(\d+)\\?\]", inst.getName())
    if found:
        numbered[int(found.group(1))] = inst
halo = number("MACRO_HALO")
if sorted(numbered) != list(range(8)) or len(macros) != 8:
    fail(f"expected macros 0 to 7 of {sram}, found {sorted(numbered)}")
    boxes = {}
else:
    boxes = {number_: box_um(inst.getBBox()) for number_, inst in numbered.items()}
    if arrangement == "A":
        slots = {number_: (number_ % 2, number_ // 2) for number_ in range(8)}
        orients = {number_: "MX" if number_ // 2 in (0, 2) else "R0" for number_ in range(8)}
    else:
        slots = {}
        for entry in settings["B_MACRO_SLOTS"].split():
            number_, column, row = (int(value) for value in re.fullmatch(r"(\d):(\d),(\d)", entry).groups())
            slots[number_] = (column - 1, row - 1)
        orients = {number_: settings["B_ORIENT"] for number_ in range(8)}
    for number_, inst in sorted(numbered.items()):
        box = boxes[number_]
        problems = []
        if inst.getOrient() != orients[number_]:
            problems.append(f"orientation {inst.getOrient()}, planned {orients[number_]}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"status {inst.getPlacementStatus()}")
        if any(abs(value / grid - round(value / grid)) > 1e-6 for value in box):
            problems.append("off the manufacturing grid")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append("outside the core")
        for other, other_box in boxes.items():
            if other == number_:
                continue
            if slots[other][1] == slots[number_][1] and not near(box[1], other_box[1]):
                problems.append(f"row bottom {box[1]} differs from macro {other}")
            if slots[other][0] == slots[number_][0] and not near(box[0], other_box[0]):
                problems.append(f"column edge {box[0]} differs from macro {other}")
            if slots[other][1] < slots[number_][1] and box[1] < other_box[3] + 2 * halo:
                problems.append(f"not above macro {other}")
            if slots[other][0] < slots[number_][0] and box[0] < other_box[2] + 2 * halo:
                problems.append(f"not east of macro {other}")
        if problems:
            fail(f"macro {number_} ({inst.getName()}): " + ", ".join(sorted(set(problems))))
        else:
            passed(f"macro {number_} at ({box[0]:.3f}, {box[1]:.3f}) {inst.getOrient()}")

# COLUMNS, PASSAGES AND CHANNELS
# Gaps between the macro columns across the core, from the west, and channels between the
# macro rows, from the south, each within one site or row of its setting.
if boxes:
    column_edges = sorted({(box[0], box[2]) for box in boxes.values()})
    row_edges = sorted({(box[1], box[3]) for box in boxes.values()})
    passages = [column_edges[0][0] - core[0]]
    passages += [column_edges[k][0] - column_edges[k - 1][1] for k in range(1, len(column_edges))]
    passages.append(core[2] - column_edges[-1][1])
    channels = [row_edges[0][0] - core[1]]
    channels += [row_edges[k][0] - row_edges[k - 1][1] for k in range(1, len(row_edges))]
    channels.append(core[3] - row_edges[-1][1])
    if arrangement == "A":
        planned_passages = None
        planned_channels = [float(value) for value in settings["A_CHANNEL_HEIGHTS"].split()]
        step = number("MACRO_ROW_GRID")
        if passages[0] < number("A_WEST_STRIP_MIN"):
            fail(f"west strip {passages[0]:.3f} um, at least {settings['A_WEST_STRIP_MIN']} planned")
        elif not (near(passages[1], number("A_CENTRE_GAP"), grid) and near(passages[2], number("A_EAST_GAP"), grid)):
            fail(f"gaps {passages[1]:.3f} and {passages[2]:.3f} um, planned {settings['A_CENTRE_GAP']} "
                 f"and {settings['A_EAST_GAP']}")
        else:
            passed(f"west strip {passages[0]:.3f} um, centre gap {passages[1]:.3f} um, east gap {passages[2]:.3f} um")
    else:
        planned_passages = [float(value) for value in settings["B_PASSAGES"].split()]
        planned_channels = [float(value) for value in settings["B_CHANNEL_HEIGHTS"].split()]
        step = 2.72
        if len(passages) == len(planned_passages) and all(abs(a - b) <= 0.46 for a, b in zip(passages, planned_passages)):
            passed("passages " + ", ".join(f"{value:.2f}" for value in passages) + " um")
        else:
            fail("passages " + ", ".join(f"{value:.2f}" for value in passages) + f" um, planned {settings['B_PASSAGES']}")
    if len(channels) == len(planned_channels) and all(abs(a - b) <= step for a, b in zip(channels, planned_channels)):
        passed("channels " + ", ".join(f"{value:.2f}" for value in channels) + " um")
    else:
        fail("channels " + ", ".join(f"{value:.2f}" for value in channels) + " um, planned "
             + (settings["A_CHANNEL_HEIGHTS"] if arrangement == "A" else settings["B_CHANNEL_HEIGHTS"]))

    # CLOCK ROOT
    # The root is buffered to the die centre, which must lie in free space: on no macro or
    # its halo and under no hard blockage.
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    hard = [box_um(blockage.getBBox()) for blockage in placed.getBlockages() if not 0 < blockage.getMaxDensity() < 100]
    covering = [f"macro {number_}" for number_, box in boxes.items()
                if box[0] - halo <= centre[0] <= box[2] + halo and box[1] - halo <= centre[1] <= box[3] + halo]
    covering += ["a hard blockage" for box in hard if box[0] <= centre[0] <= box[2] and box[1] <= centre[1] <= box[3]]
    if covering:
        fail(f"die centre ({centre[0]:.2f}, {centre[1]:.2f}) lies on " + ", ".join(covering))
    else:
        passed(f"die centre ({centre[0]:.2f}, {centre[1]:.2f}) lies in free space for the clock root")

    # KEEP-OUTS
    # A: hard blockages over the centre and east gaps beside every macro row, and a partial
    # blockage at A_STRIP_DENSITY in the west strip beside it. B: the passages are placement
    # area. No cell lies in a hard keep-out or a macro halo.
    partial = [(box_um(blockage.getBBox()), blockage.getMaxDensity()) for blockage in placed.getBlockages()
               if 0 < blockage.getMaxDensity() < 100]
    if arrangement == "A":
        west_x = column_edges[0][0]
        east_x = column_edges[1][0]
        macro_width = column_edges[0][1] - column_edges[0][0]
        for row, (y0, y1) in enumerate(row_edges):
            wanted = [("centre gap", west_x + macro_width, east_x), ("east gap", east_x + macro_width, core[2])]
            for side, x0, x1 in wanted:
                if not any(b[0] <= x0 + grid and b[2] >= x1 - grid and b[1] <= y0 + grid and b[3] >= y1 - grid
                           for b in hard):
                    fail(f"{side} of macro row {row + 1} has no placement blockage")
            strip = [density for b, density in partial
                     if b[0] <= core[0] + grid and b[2] >= west_x - halo - grid and b[1] <= y0 + grid and b[3] >= y1 - grid]
            if not strip or abs(strip[0] - 100 * number("A_STRIP_DENSITY")) > 0.01:
                fail(f"west strip of macro row {row + 1} has no partial blockage at {settings['A_STRIP_DENSITY']}")
    elif hard:
        fail(f"{len(hard)} hard placement blockages in candidate B")
    keep_outs = hard + [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for b in boxes.values()]
    intruders = []
    for inst in placed.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        b = box_um(inst.getBBox())
        for k in keep_outs:
            if b[0] < k[2] - 1e-6 and b[2] > k[0] + 1e-6 and b[1] < k[3] - 1e-6 and b[3] > k[1] + 1e-6:
                intruders.append(inst.getName())
                break
    if intruders:
        fail(f"{len(intruders)} cells in a keep-out, such as {intruders[0]}")
    else:
        passed(f"{len(hard)} hard and {len(partial)} partial placement blockages, no cell in a gap or a macro halo")

# PIN SIDES
# West: read channels and state return. Macro m holds tracks m and m + 8, and macros 0 to
# 3 form region 0, 4 to 7 region 1. Each region's pins lie together, in track order from
# south to north, beside its own macros in the west column: above the west-column macro of
# the other region below them and below the one above. East: the merged stream. North:
# AXI4-Lite, sync and interrupt. South: clocks, resets, scan.
widths = {"ch_byte": 8, "ch_byte_valid": 1, "ch_resync": 1, "ch_dropout": 1, "ch_state": 32,
          "ch_restore_state": 32, "ch_restore_valid": 1}


def side_of(name):
    if name.startswith("ch_"):
        return "west"
    if name.startswith("m_"):
        return "east"
    if name in ("s_axi_aclk", "s_axi_aresetn"):
        return "south"
    if name.startswith("s_axi_") or name in ("ds_sync", "irq"):
        return "north"
    return "south"


layers = {"west": settings["PIN_LAYER_SIDES"], "east": settings["PIN_LAYER_SIDES"],
          "north": settings["PIN_LAYER_ENDS"], "south": settings["PIN_LAYER_ENDS"]}
wrong = []
west = []
counts = {"west": 0, "east": 0, "north": 0, "south": 0}
for term in placed.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    side = side_of(name)
    pins = list(term.getBPins())
    if len(pins) != 1:
        wrong.append(f"{name} has {len(pins)} pins")
        continue
    shapes = list(pins[0].getBoxes())
    b = box_um(pins[0].getBBox())
    touches = {"west": near(b[0], die[0]), "east": near(b[2], die[2]),
               "south": near(b[1], die[1]), "north": near(b[3], die[3])}
    if not touches[side] or sum(touches.values()) != 1:
        wrong.append(f"{name} is not on the {side} edge alone")
    if any(shape.getTechLayer().getName() != layers[side] for shape in shapes):
        wrong.append(f"{name} is not on {layers[side]}")
    counts[side] += 1
    if side == "west":
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        track = int(found.group(2)) // widths[found.group(1)]
        west.append(((b[1] + b[3]) / 2, track % 8 // 4, track, name))
west.sort()
for low, high in zip(west, west[1:]):
    if (high[1], high[2]) < (low[1], low[2]):
        wrong.append(f"{high[3]} of track {high[2]} lies north of {low[3]} of track {low[2]}")
        break
if boxes:
    west_column = min(box[0] for box in boxes.values())
    for region in (0, 1):
        own = [box for number_, box in boxes.items() if number_ // 4 == region and near(box[0], west_column)]
        others = [box for number_, box in boxes.items() if number_ // 4 != region and near(box[0], west_column)]
        if not own:
            wrong.append(f"region {region} has no macro in the west column")
            continue
        low = max([box[3] for box in others if box[3] <= min(b[1] for b in own)], default=die[1])
        high = min([box[1] for box in others if box[1] >= max(b[3] for b in own)], default=die[3])
        outside = [pin for pin in west if pin[1] == region and not low <= pin[0] <= high]
        if outside:
            wrong.append(f"{len(outside)} pins of region {region} lie outside {low:.2f} to {high:.2f} um, "
                         f"such as {outside[0][3]}")
if wrong:
    for message in wrong[:10]:
        fail(message)
    if len(wrong) > 10:
        fail(f"{len(wrong) - 10} more pin faults")
else:
    passed("pins on their edges: " + ", ".join(f"{count} {side}" for side, count in counts.items())
           + ", west pins by region and in track order, facing their regions")

# ROUTING LAYERS
# Signals up to the specification's top layer, the supply grid on its own top layer.
tech = placed_db.getTech()
routing = limits.get("routing", {})


def level(name):
    layer = tech.findLayer(name)
    if layer is None:
        raise SystemExit(f"no layer {name}")
    return layer.getRoutingLevel()


layer_faults = []
if settings["MAX_ROUTING_LAYER"] != routing.get("top_layer"):
    layer_faults.append(f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}, limit {routing.get('top_layer')}")
if settings["SUPPLY_LAYER"] != routing.get("top_supply_layer"):
    layer_faults.append(f"SUPPLY_LAYER {settings['SUPPLY_LAYER']}, limit {routing.get('top_supply_layer')}")
if level(settings["MIN_CLOCK_LAYER"]) > level(settings["MAX_ROUTING_LAYER"]):
    layer_faults.append("the clock layers lie above the top signal layer")
for name in (settings["PIN_LAYER_SIDES"], settings["PIN_LAYER_ENDS"]):
    if level(name) > level(settings["MAX_ROUTING_LAYER"]):
        layer_faults.append(f"pin layer {name} lies above the top signal layer")
grid_layers = {settings["RAIL_LAYER"], settings["STRAP_LAYER_VERTICAL"], settings["STRAP_LAYER_HORIZONTAL"]}
if max(level(name) for name in grid_layers) != level(settings["SUPPLY_LAYER"]):
    layer_faults.append("the grid does not end on the supply layer")
for net in placed.getNets():
    top = level(settings["SUPPLY_LAYER"]) if net.isSpecial() else level(settings["MAX_ROUTING_LAYER"])
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer() if not shape.isVia() else None
            if layer is not None and layer.getRoutingLevel() > top:
                layer_faults.append(f"{net.getName()} has a shape on {layer.getName()}")
                break
    wire = net.getWire()
    if wire is not None and not net.isSpecial():
        if not arguments.routed:
            layer_faults.append(f"{net.getName()} is routed already")
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > top:
                layer_faults.append(f"{net.getName()} has a wire on {layer.getName()}")
                break
if layer_faults:
    for message in sorted(set(layer_faults))[:10]:
        fail(message)
else:
    passed(f"signals on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, "
           f"grid on {', '.join(sorted(grid_layers))}")


# SCAN CHAINS
# Each chain runs from scan_in[i] through the scan inputs of its flops, buffers allowed
# between them, to an AND with test_mode that drives scan_out[i]. Chain 15 holds the
# s_axi_aclk flops and the others the clk flops. No chain ends on a synchronizer's first
# stage.
def is_scan_flop(inst):
    names = {mterm.getName() for mterm in inst.getMaster().getMTerms()}
    return {"SCD", "SCE", "CLK", "Q"} <= names and "GCLK" not in names


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    return inputs[0] if len(inputs) == 1 else None


def clock_port(net):
    for _ in range(64):
        terms = list(net.getBTerms())
        if terms:
            return terms[0].getName()
        source = driver(net)
        if source is None:
            return None
        inputs = [iterm for iterm in source.getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None
                  and iterm.getMTerm().getName() in ("CLK", "A")]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def is_buffer(inst):
    return single_input(inst) is not None and re.search(
        r"__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$", inst.getMaster().getName())


def follow(net):
    # The one scan flop, or the gate that ends the chain, reached from a net through any
    # tree of buffers.
    found = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SCD" and is_scan_flop(inst):
                found.append(("flop", inst))
            elif pin == "A" and inst.getMaster().getName() == settings["SCAN_GATE_CELL"] \
                    and inst.getName().startswith("scan_out_gate"):
                found.append(("gate", inst))
            elif is_buffer(inst):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    return found[0] if len(found) == 1 else ("broken", None)


scan_flops = {inst.getName(): inst for inst in placed.getInsts() if is_scan_flop(inst)}
reset_nets = set()
for name in ("rst_n", "s_axi_aresetn"):
    term = placed.findBTerm(name)
    if term is not None and term.getNet() is not None:
        reset_nets.add(term.getNet().getName())
chains = int(number("SCAN_CHAINS"))
axi_chain = int(number("SCAN_CHAIN_AXI"))
seen = set()
chain_faults = []
lengths = []
test_mode = placed.findBTerm("test_mode").getNet()
for chain in range(chains):
    start = placed.findBTerm(f"scan_in[{chain}]")
    if start is None or start.getNet() is None:
        chain_faults.append(f"chain {chain} has no scan_in net")
        continue
    domain = "s_axi_aclk" if chain == axi_chain else "clk"
    kind, inst = follow(start.getNet())
    last = None
    length = 0
    while kind == "flop":
        if inst.getName() in seen:
            chain_faults.append(f"chain {chain} reaches {inst.getName()} a second time")
            break
        seen.add(inst.getName())
        length += 1
        port = clock_port(inst.findITerm("CLK").getNet())
        if port != domain:
            chain_faults.append(f"chain {chain} holds {inst.getName()} clocked from {port}")
        last = inst
        kind, inst = follow(inst.findITerm("Q").getNet())
    if kind != "gate":
        chain_faults.append(f"chain {chain} breaks after {length} flops")
        continue
    out_net = inst.findITerm("X").getNet()
    # The gate reaches its port directly or through the port's buffers (ee94419).
    while out_net is not None and not list(out_net.getBTerms()):
        buffers = [iterm.getInst() for iterm in out_net.getITerms()
                   if iterm.isInputSignal() and is_buffer(iterm.getInst())]
        loads = [iterm for iterm in out_net.getITerms() if iterm.isInputSignal()]
        if len(buffers) != 1 or len(loads) != 1:
            break
        outputs = [out.getNet() for out in buffers[0].getITerms() if out.isOutputSignal()]
        out_net = outputs[0] if outputs else None
    end = placed.findBTerm(f"scan_out[{chain}]")
    if inst.findITerm("B").getNet() != test_mode:
        chain_faults.append(f"chain {chain} ends in a gate that test_mode does not hold")
    if end is None or out_net is None or end.getNet() != out_net:
        chain_faults.append(f"chain {chain} does not reach scan_out[{chain}]")
    data = last.findITerm("D").getNet() if last is not None else None
    if data is not None and data.getName() in reset_nets:
        chain_faults.append(f"chain {chain} ends on synchronizer stage {last.getName()}")
    lengths.append(length)
missing = sorted(set(scan_flops) - seen)
if missing:
    chain_faults.append(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
plain = [inst.getName() for inst in placed.getInsts()
         if inst.getMaster().getName().startswith("sky130_fd_sc_hd__df")]
if plain:
    chain_faults.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
if chain_faults:
    for message in chain_faults[:10]:
        fail(message)
else:
    passed(f"{chains} chains hold all {len(seen)} scan flops, lengths {min(lengths)} to {max(lengths)}")

print(f"{len(failures)} failed" if failures else "floorplan check passed")
sys.exit(1 if failures else 0)
