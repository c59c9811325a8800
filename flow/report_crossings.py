import json
import os
import re
import sys
from collections import Counter

from openroad import Design, Tech

sys.path.insert(0, os.environ["FLOW_DIR"])
import settings

tech_view = Tech()
design = Design(tech_view)
design.readDb(settings.text("INPUT"))
block = design.getBlock()
units = block.getDbUnitsPerMicron()
with open(settings.text("PLAN")) as handle:
    plan = json.load(handle)

# UNITS OF A NET
# A net is named by the kinds of unit that its pins belong to, numbers dropped, with
# "port" for a block pin and "top" for a cell outside every unit, such as a repair buffer.
kinds = re.compile(r"^(g_track\[\d+\]\.u_fe|g_track\[\d+\]\.u_state_store|g_slice\[\d+\]\.u_slice|"
                   r"g_region\[\d+\]\.g_estimator\[\d+\]\.u_gap_est|g_region\[\d+\]\.u_gap_arb|u_\w+)/")


def kind(name):
    found = kinds.match(name.replace("\\", ""))
    return re.sub(r"\[\d+\]", "", found.group(1)) if found else "top"


def connects(net):
    found = {kind(iterm.getInst().getName()) for iterm in net.getITerms() if not iterm.getInst().getMaster().isBlock()}
    if any(iterm.getInst().getMaster().isBlock() for iterm in net.getITerms()):
        found.add("macro")
    if net.getBTerms():
        found.add("port")
    found.discard("top")
    return " + ".join(sorted(found)) or "top only"


# GUIDES
guides = {}
name = None
path = settings.text("GUIDES")
if not os.path.isfile(path):
    raise SystemExit(f"missing {path}")
with open(path) as handle:
    for line in handle:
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
                raise SystemExit(f"{path}: unparsed guide {line}")
            guides[name].append([int(value) / units for value in fields[:4]])
if not guides:
    raise SystemExit(f"{path}: no guides")

# NETS PAST EACH MACRO ROW AND COLUMN
# Every net whose guides cross the middle line of a macro row or column, anywhere across
# the core, counted by the units it connects. The commonest groups are listed.
boxes = [(m["x"], m["y"], m["x1"], m["y1"]) for m in plan["macros"].values()]
lines = [("row", index + 1, 1, (low + high) / 2)
         for index, (low, high) in enumerate(sorted({(box[1], box[3]) for box in boxes}))]
lines += [("column", index + 1, 0, (low + high) / 2)
          for index, (low, high) in enumerate(sorted({(box[0], box[2]) for box in boxes}))]
for name, number, axis, middle in lines:
    groups = Counter()
    for net_name, net_guides in guides.items():
        if net_name in ("VDD", "VSS"):
            continue
        if any(box[axis] <= middle < box[axis + 2] for box in net_guides):
            net = block.findNet(net_name)
            if net is None:
                raise SystemExit(f"guide of an unknown net {net_name}")
            groups[connects(net)] += 1
    print(f"{name} {number}: {sum(groups.values())} nets")
    for group, count in groups.most_common(12):
        print(f"  {count:5d}  {group}")
