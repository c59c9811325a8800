import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--plan", required=True, help="plan.json of the floorplan")
parser.add_argument("--route-log", required=True, help="log of the study's global route")
parser.add_argument("--map", required=True, help="capacity and use of every gcell and layer")
parser.add_argument("--layers", required=True, help="direction of every signal layer")
parser.add_argument("--guides", required=True, help="route guides written after the global route")
parser.add_argument("--timing", required=True, help="placed timing report")
parser.add_argument("--channels", required=True, help="placed density by region")
arguments = parser.parse_args()


def read(path):
    if not Path(path).is_file():
        sys.exit(f"missing {path}")
    return Path(path).read_text()


plan = json.loads(read(arguments.plan))

# OVERFLOW BY LAYER
# The router's own table, the last one in the log.
route_log = read(arguments.route_log)
tables = route_log.split("Final congestion report:")
if len(tables) < 2:
    sys.exit(f"{arguments.route_log}: no final congestion report")
overflow = {}
for line in tables[-1].splitlines()[1:]:
    if line.startswith(("---", "Layer")) or not line.strip():
        continue
    found = re.fullmatch(r"(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line.strip())
    if not found:
        break
    overflow[found.group(1)] = {"resource": int(found.group(2)), "demand": int(found.group(3)),
                                "usage": float(found.group(4)), "overflow": int(found.group(7))}
if "Total" not in overflow:
    sys.exit(f"{arguments.route_log}: the congestion report has no total line")

# GCELLS
directions = {}
for line in read(arguments.layers).splitlines():
    name, direction = line.split("\t")
    directions[name] = direction
lines = read(arguments.map).splitlines()
if lines[0].split("\t") != ["x0", "y0", "x1", "y1", "layer", "capacity", "usage"]:
    sys.exit(f"{arguments.map}: unexpected header {lines[0]}")
gcells = []
for line in lines[1:]:
    x0, y0, x1, y1, layer, capacity, usage = line.split("\t")
    if layer not in directions:
        sys.exit(f"{arguments.map}: layer {layer} has no direction")
    gcells.append((float(x0), float(y0), float(x1), float(y1), layer, float(capacity), float(usage)))
if not gcells:
    sys.exit(f"{arguments.map}: no gcells")

# GUIDES
# One list of boxes for every net: name, then "(", then "x0 y0 x1 y1 layer" lines, then ")".
units = None
guides = {}
name = None
for line in read(arguments.guides).splitlines():
    line = line.strip()
    if line in ("(", ""):
        continue
    if line == ")":
        name = None
    elif name is None:
        name = line
        guides[name] = []
    else:
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"{arguments.guides}: unparsed guide {line}")
        guides[name].append([float(value) for value in fields[:4]])
if not guides:
    sys.exit(f"{arguments.guides}: no guides")
# Guides are in database units. They are scaled by the die, which the guides cover.
reach = max(box[2] for boxes in guides.values() for box in boxes)
scale = 1000.0 if reach > plan["die"][2] * 10 else 1.0
for boxes in guides.values():
    for box in boxes:
        box[:] = [value / scale for value in box]
supply = {"VDD", "VSS"}

# MACRO ROWS AND COLUMNS
core = plan["core"]
macros = [(m["x"], m["y"], m["x1"], m["y1"]) for m in plan["macros"].values()]
rows = sorted({(box[1], box[3]) for box in macros})
columns = sorted({(box[0], box[2]) for box in macros})


def free_spans(low, high, blocked):
    spans = []
    position = low
    for start, end in sorted(blocked):
        if start > position + 0.01:
            spans.append((position, start))
        position = max(position, end)
    if high > position + 0.01:
        spans.append((position, high))
    return spans


def region_at(x, y):
    for region in plan["regions"]:
        box = region["box"]
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return region["name"]
    for box in macros:
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return "over a macro"
    return "margin"


# Nets that cross a line, and the tracks used across it, counted in each free span.
def crossing(vertical_line, position, spans):
    counts = [0] * len(spans)
    for net, boxes in guides.items():
        if net in supply:
            continue
        seen = set()
        for box in boxes:
            low, high = (box[1], box[3]) if vertical_line else (box[0], box[2])
            if not low <= position < high:
                continue
            middle = (box[0] + box[2]) / 2 if vertical_line else (box[1] + box[3]) / 2
            for index, (start, end) in enumerate(spans):
                if start <= middle < end and index not in seen:
                    seen.add(index)
                    counts[index] += 1
    return counts


def use(vertical_line, span, across):
    # Tracks of the layers that run across the line, over the gcells of one gcell row or
    # column inside the span; the middle line and the fullest line of the macro's extent.
    wanted = "VERTICAL" if vertical_line else "HORIZONTAL"
    lines = {}
    for x0, y0, x1, y1, layer, capacity, usage in gcells:
        if directions[layer] != wanted:
            continue
        along = (x0 + x1) / 2 if vertical_line else (y0 + y1) / 2
        key = y0 if vertical_line else x0
        low, high = (y0, y1) if vertical_line else (x0, x1)
        if span[0] <= along < span[1] and across[0] <= (low + high) / 2 < across[1]:
            entry = lines.setdefault(key, [0.0, 0.0, low, high])
            entry[0] += usage
            entry[1] += capacity
    if not lines:
        return None
    middle = (across[0] + across[1]) / 2
    at_middle = next((entry for entry in lines.values() if entry[2] <= middle < entry[3]), None)
    worst = max(lines.values(), key=lambda entry: entry[0] / entry[1] if entry[1] else float("inf"))
    return at_middle, worst


def share(entry):
    return f"{entry[0]:.0f} / {entry[1]:.0f}" + (f" ({entry[0] / entry[1]:.0%})" if entry[1] else "")


report = []
report.append(f"STUDY OF FLOORPLAN {plan['floorplan']}")
report.append("")
report.append("OVERFLOW BY LAYER (router's final congestion report)")
report.append(f"{'layer':6s} {'resource':>9s} {'demand':>9s} {'usage':>7s} {'overflow':>9s}")
for layer, entry in overflow.items():
    report.append(f"{layer:6s} {entry['resource']:9d} {entry['demand']:9d} {entry['usage']:6.2f}% {entry['overflow']:9d}")

places = {}
for x0, y0, x1, y1, layer, capacity, usage in gcells:
    if usage > capacity:
        place = region_at((x0 + x1) / 2, (y0 + y1) / 2)
        places.setdefault(layer, {}).setdefault(place, 0)
        places[layer][place] += 1
report.append("")
report.append("GCELLS OVER CAPACITY BY LAYER AND PLACE")
for layer in directions:
    found = sorted(places.get(layer, {}).items(), key=lambda item: -item[1])
    report.append(f"{layer:6s} {sum(count for place, count in found):6d}  "
                  + ", ".join(f"{place}: {count}" for place, count in found))

report.append("")
report.append("NETS AND VERTICAL TRACKS PAST EACH MACRO ROW (at the row's middle, and the fullest gcell row)")
report.append(f"{'row':4s} {'passage x um':>18s} {'width':>7s} {'nets':>5s} {'use at middle':>20s} {'fullest':>20s}")
for index, (bottom, top) in enumerate(rows):
    blocked = [(box[0], box[2]) for box in macros if box[1] == bottom]
    spans = free_spans(core[0], core[2], blocked)
    middle = (bottom + top) / 2
    counts = crossing(True, middle, spans)
    for span, count in zip(spans, counts):
        tracks = use(True, span, (bottom, top))
        if tracks is None:
            sys.exit(f"no gcells in the passage {span} of row {index + 1}")
        report.append(f"{index + 1:<4d} {span[0]:8.1f} - {span[1]:7.1f} {span[1] - span[0]:7.1f} {count:5d} "
                      f"{share(tracks[0]):>20s} {share(tracks[1]):>20s}")

report.append("")
report.append("NETS AND HORIZONTAL TRACKS PAST EACH MACRO COLUMN (at the column's middle, and the fullest gcell column)")
report.append(f"{'col':4s} {'channel y um':>18s} {'height':>7s} {'nets':>5s} {'use at middle':>20s} {'fullest':>20s}")
for index, (left, right) in enumerate(columns):
    blocked = [(box[1], box[3]) for box in macros if box[0] == left]
    spans = free_spans(core[1], core[3], blocked)
    middle = (left + right) / 2
    counts = crossing(False, middle, spans)
    for span, count in zip(spans, counts):
        tracks = use(False, span, (left, right))
        if tracks is None:
            sys.exit(f"no gcells in the channel {span} of column {index + 1}")
        report.append(f"{index + 1:<4d} {span[0]:8.1f} - {span[1]:7.1f} {span[1] - span[0]:7.1f} {count:5d} "
                      f"{share(tracks[0]):>20s} {share(tracks[1]):>20s}")

# TRACK USE BY REGION
# Use over capacity of every region's gcells, by direction, with the share of its gcells
# that are full.
report.append("")
report.append("TRACK USE BY REGION (all gcells whose centre lies in the region)")
report.append(f"{'region':28s} {'horizontal':>22s} {'vertical':>22s} {'full gcells':>12s}")
for region in plan["regions"]:
    box = region["box"]
    totals = {"HORIZONTAL": [0.0, 0.0], "VERTICAL": [0.0, 0.0]}
    cells = {}
    for x0, y0, x1, y1, layer, capacity, usage in gcells:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            totals[directions[layer]][0] += usage
            totals[directions[layer]][1] += capacity
            cells.setdefault((x0, y0), False)
            cells[(x0, y0)] |= usage >= capacity > 0
    if not cells:
        sys.exit(f"no gcells in region {region['name']}")
    full = sum(cells.values()) / len(cells)
    report.append(f"{region['name']:28s} {share(totals['HORIZONTAL']):>22s} {share(totals['VERTICAL']):>22s} {full:12.1%}")

# PLACED TIMING AND DENSITY
timing = read(arguments.timing)
setup = re.search(r"SETUP AT THE SLOW CORNER\s+worst slack max (\S+)\s+tns max (\S+)", timing)
if not setup:
    sys.exit(f"{arguments.timing}: no setup figures at the slow corner")
report.append("")
report.append(f"PLACED SETUP AT SS: WNS {float(setup.group(1)):+.3f} ns, TNS {float(setup.group(2)):.3f} ns")
at_route = re.search(r"TIMING AT GLOBAL ROUTE\s+worst slack max (\S+)\s+tns max (\S+)", route_log)
if not at_route:
    sys.exit(f"{arguments.route_log}: no timing at global route")
report.append(f"SETUP AT SS ON THE GLOBAL ROUTE, IDEAL CLOCKS: WNS {float(at_route.group(1)):+.3f} ns, "
              f"TNS {float(at_route.group(2)):.3f} ns")
channels = read(arguments.channels)
table = channels[channels.find("floorplan "):]
if "density" not in table or "\nall " not in table:
    sys.exit(f"{arguments.channels}: no density table")
report.append("")
report.append("PLACED DENSITY BY REGION")
report.extend(line for line in table.splitlines() if line.strip())
print("\n".join(report))
