import json
import os
import re
import sys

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
regions = plan.get("regions")
if not regions:
    raise SystemExit(f"{settings.text('PLAN')} lists no regions")

# UNITS BY REGION
# Each unit's cell area by the region that holds the cell's centre, for the units whose
# place the floorplan plans. Repair buffers and taps belong to no unit.
pattern = re.compile(r"^(g_track\[\d+\]\.u_fe|g_track\[\d+\]\.u_state_store|g_slice\[\d+\]\.u_slice|"
                     r"g_region\[\d+\]\.g_estimator\[\d+\]\.u_gap_est|g_region\[\d+\]\.u_gap_arb|"
                     r"u_\w+)/")
spread = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    found = pattern.match(inst.getName().replace("\\", ""))
    if not found:
        continue
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2 / units
    y = (box.yMin() + box.yMax()) / 2 / units
    place = next((region["name"] for region in regions
                  if region["box"][0] <= x < region["box"][2] and region["box"][1] <= y < region["box"][3]), "elsewhere")
    unit = spread.setdefault(found.group(1), {})
    unit[place] = unit.get(place, 0.0) + master.getWidth() * master.getHeight() / units**2
if not spread:
    raise SystemExit("no unit found by its instance name")


def order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


print(f"{'unit':32s} {'area um2':>9s}  share by region")
for name in sorted(spread, key=order):
    places = spread[name]
    total = sum(places.values())
    shares = sorted(places.items(), key=lambda item: -item[1])
    print(f"{name:32s} {total:9.0f}  " + ", ".join(f"{place} {size / total:.0%}" for place, size in shares[:3]
                                                    if size / total >= 0.05))
