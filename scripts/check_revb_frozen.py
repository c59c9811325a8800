import argparse
import os

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="revision A's database, final or placed")
parser.add_argument("--revision", required=True, help="revision B's database")
parser.add_argument("--netlist", required=True, help="revision B's database entering placement, after scan replacement")
parser.add_argument("--utilization", type=float, required=True, help="highest share of revision A's free area")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def passed(message):
    print("ok   " + message)


def load(path):
    if not os.path.exists(path):
        raise SystemExit(f"missing database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"no block in {path}")
    return db.getChip().getBlock()


frozen = load(arguments.frozen)
revision = load(arguments.revision)
netlist = load(arguments.netlist)
units = frozen.getDbUnitsPerMicron()
if revision.getDbUnitsPerMicron() != units or netlist.getDbUnitsPerMicron() != units:
    raise SystemExit("the databases differ in their units per micron")


def box_um(box):
    return tuple(round(value / units, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area(master):
    return master.getWidth() * master.getHeight() / units**2


def report(kind, frozen_items, revision_items, describe):
    missing = sorted(set(frozen_items) - set(revision_items))
    added = sorted(set(revision_items) - set(frozen_items))
    changed = sorted(name for name in set(frozen_items) & set(revision_items)
                     if frozen_items[name] != revision_items[name])
    for name in missing[:10]:
        fail(f"{kind} {name} is missing from revision B")
    for name in added[:10]:
        fail(f"{kind} {name} is not in revision A")
    for name in changed[:10]:
        fail(f"{kind} {name}: " + describe(revision_items[name], frozen_items[name]))
    faults = len(missing) + len(added) + len(changed)
    if faults > 10:
        fail(f"{faults} {kind} differences in all")
    return faults == 0


# OUTLINE
outline = {"die": box_um(frozen.getDieArea()), "core": box_um(frozen.getCoreArea())}
revision_outline = {"die": box_um(revision.getDieArea()), "core": box_um(revision.getCoreArea())}
if report("outline", outline, revision_outline,
          lambda after, before: "(%.3f %.3f %.3f %.3f) in revision B, " % after
          + "(%.3f %.3f %.3f %.3f) in revision A" % before):
    passed("die (%.3f %.3f %.3f %.3f) and core (%.3f %.3f %.3f %.3f) um as in revision A"
           % (outline["die"] + outline["core"]))


# MACROS
def macros(block):
    placed = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            origin = inst.getLocation()
            placed[inst.getName()] = (inst.getMaster().getName(), round(origin[0] / units, 3),
                                      round(origin[1] / units, 3), inst.getOrient(), inst.isPlaced())
    return placed


def describe_macro(place):
    return f"{place[0]} at ({place[1]:.3f}, {place[2]:.3f}) {place[3]}" + ("" if place[4] else " unplaced")


frozen_macros = macros(frozen)
if not frozen_macros:
    fail(f"revision A's database {arguments.frozen} has no macro")
elif report("macro", frozen_macros, macros(revision),
            lambda after, before: f"{describe_macro(after)} in revision B, {describe_macro(before)} in revision A"):
    passed(f"{len(frozen_macros)} macros with the names, places and orientations of revision A")


# PINS
# Every port's shapes with their layers, and the order of the signal pins along each edge
def pins(block):
    shapes = {}
    for term in block.getBTerms():
        found = []
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                found.append((shape.getTechLayer().getName(),) + box_um(shape))
        shapes[term.getName()] = (term.getSigType(), term.getIoType(), tuple(sorted(found)))
    return shapes


def edge_order(block, shapes):
    die = box_um(block.getDieArea())
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, (kind, _, found) in shapes.items():
        if kind in ("POWER", "GROUND") or not found:
            continue
        _, x0, y0, x1, y1 = found[0]
        touches = [side for side, at in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                                         ("south", y0 <= die[1]), ("north", y1 >= die[3])) if at]
        side = touches[0] if len(touches) == 1 else "inside"
        edges.setdefault(side, []).append(((y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2, name))
    return {side: [name for _, name in sorted(found)] for side, found in edges.items()}


def describe_pin(after, before):
    if after[:2] != before[:2]:
        return f"{after[0]} {after[1]} in revision B, {before[0]} {before[1]} in revision A"
    if len(after[2]) != len(before[2]):
        return f"{len(after[2])} shapes in revision B, {len(before[2])} in revision A"
    index, shape, frozen_shape = next((index, a, b) for index, (a, b) in enumerate(zip(after[2], before[2])) if a != b)
    return (f"shape {index} %s (%.3f %.3f %.3f %.3f) in revision B, " % shape
            + "%s (%.3f %.3f %.3f %.3f) in revision A" % frozen_shape)


frozen_pins = pins(frozen)
revision_pins = pins(revision)
if not frozen_pins:
    fail(f"revision A's database {arguments.frozen} has no pin")
elif report("pin", frozen_pins, revision_pins, describe_pin):
    passed(f"{len(frozen_pins)} pins with the names, directions, layers and shapes of revision A")

frozen_order = edge_order(frozen, frozen_pins)
revision_order = edge_order(revision, revision_pins)
if frozen_order.get("inside"):
    fail(f"{len(frozen_order['inside'])} pins of revision A lie on no single edge, such as {frozen_order['inside'][0]}")
order_faults = []
for side in sorted(set(frozen_order) | set(revision_order)):
    before = frozen_order.get(side, [])
    after = revision_order.get(side, [])
    if before == after:
        continue
    index = next((i for i, (a, b) in enumerate(zip(before, after)) if a != b), min(len(before), len(after)))
    order_faults.append(f"{side} edge: {len(after)} pins in revision B, {len(before)} in revision A, "
                        f"first difference at position {index}")
for message in order_faults:
    fail(message)
if not order_faults:
    passed("pin order as in revision A: "
           + ", ".join(f"{len(frozen_order.get(side, []))} {side}" for side in ("west", "east", "north", "south")))

# UTILIZATION
# Revision B's cell area entering placement, after scan replacement and before taps, tree
# and repair, over revision A's core less its macros.
cell_area = sum(area(inst.getMaster()) for inst in netlist.getInsts() if not inst.getMaster().isBlock())
core = box_um(frozen.getCoreArea())
macro_area = sum(area(inst.getMaster()) for inst in frozen.getInsts() if inst.getMaster().isBlock())
free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
allowed = arguments.utilization * free
if cell_area <= 0 or free <= 0:
    fail(f"cell area {cell_area:.0f} um2 over a free area of {free:.0f} um2 cannot be judged")
elif cell_area <= allowed:
    passed(f"revision B's utilization {cell_area / free:.4f}: {cell_area:.0f} um2 of cells, "
           f"{allowed:.0f} um2 allowed of revision A's free area of {free:.0f} um2")
else:
    fail(f"revision B's utilization {cell_area / free:.4f}: {cell_area:.0f} um2 of cells, "
         f"{allowed:.0f} um2 allowed of revision A's free area of {free:.0f} um2")

print(f"check_revb_frozen: {'FAIL' if failures else 'PASS'}")
raise SystemExit(1 if failures else 0)
