import json
import os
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

core = plan["core"]
west_x = plan["columns"][0]
regions = [(channel["name"], core[0], channel["y0"], core[2], channel["y1"]) for channel in plan["channels"]]
for row in range(4):
    y0 = plan["channels"][row]["y1"]
    y1 = plan["channels"][row + 1]["y0"]
    regions.append((f"west strip, row {row + 1}", core[0], y0, west_x, y1))

# DENSITY BY REGION
# Cell area counts every placed standard cell whose centre lies in the region, with taps
# and repair buffers. The area is the region less its keep-outs.
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    box = inst.getBBox()
    cells.append(((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units,
                  master.getWidth() * master.getHeight() / units**2))

keep_outs = [[value / units for value in (blockage.getBBox().xMin(), blockage.getBBox().yMin(),
                                          blockage.getBBox().xMax(), blockage.getBBox().yMax())]
             for blockage in block.getBlockages()]


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0) * max(height, 0)


print(f"{'region':24s} {'height um':>10s} {'area um2':>12s} {'cells um2':>12s} {'density':>8s}")
for name, x0, y0, x1, y1 in regions:
    box = (x0, y0, x1, y1)
    area = (x1 - x0) * (y1 - y0) - sum(overlap(box, keep_out) for keep_out in keep_outs)
    used = sum(size for x, y, size in cells if x0 <= x < x1 and y0 <= y < y1)
    print(f"{name:24s} {y1 - y0:10.2f} {area:12.1f} {used:12.1f} {used / area:8.1%}")
