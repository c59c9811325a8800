import json
import os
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
with open(settings.text("PLAN")) as handle:
    plan = json.load(handle)
regions = plan.get("regions")
if not regions:
    raise SystemExit(f"{settings.text('PLAN')} lists no regions")

# DENSITY BY REGION
# Cell area counts every placed standard cell whose centre lies in the region, with taps
# and repair buffers, and the padding that stands in for revision B's growth. The area is
# the region less its hard keep-outs and the macro halos.
cells = []
padding = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if not inst.isPlaced():
        raise SystemExit(f"{inst.getName()} is not placed")
    box = inst.getBBox()
    size = master.getWidth() * master.getHeight() / units**2
    property = odb.dbIntProperty.find(inst, "revb_padding")
    if property is not None:
        extra = property.getValue() * master.getHeight() * block.getRows()[0].getSite().getWidth() / units**2
        size += extra
        padding += extra
    cells.append(((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units, size))

keep_outs = [[value / units for value in (blockage.getBBox().xMin(), blockage.getBBox().yMin(),
                                          blockage.getBBox().xMax(), blockage.getBBox().yMax())]
             for blockage in block.getBlockages() if not 0 < blockage.getMaxDensity() < 100]
halo = settings.number("MACRO_HALO")
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        keep_outs.append([box.xMin() / units - halo, box.yMin() / units - halo,
                          box.xMax() / units + halo, box.yMax() / units + halo])


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0) * max(height, 0)


# Keep-outs may overlap one another, so the blocked part of a region is counted on a
# fine grid.
def blocked(box, step=1.0):
    total = 0.0
    y = box[1]
    while y < box[3]:
        top = min(y + step, box[3])
        spans = sorted((max(k[0], box[0]), min(k[2], box[2])) for k in keep_outs
                       if k[1] < top and k[3] > y and k[0] < box[2] and k[2] > box[0])
        covered = 0.0
        reach = box[0]
        for low, high in spans:
            low = max(low, reach)
            if high > low:
                covered += high - low
                reach = high
        total += covered * (top - y)
        y = top
    return total


print(f"floorplan {plan['floorplan']}, padding {padding:.0f} um2")
print(f"{'region':28s} {'width um':>9s} {'height um':>10s} {'area um2':>12s} {'cells um2':>12s} {'density':>8s}")
counted = 0.0
for region in regions:
    box = region["box"]
    area = (box[2] - box[0]) * (box[3] - box[1]) - blocked(box)
    used = sum(size for x, y, size in cells if box[0] <= x < box[2] and box[1] <= y < box[3])
    counted += used
    density = f"{used / area:8.1%}" if area > 1.0 else f"{'blocked':>8s}"
    print(f"{region['name']:28s} {box[2] - box[0]:9.2f} {box[3] - box[1]:10.2f} {area:12.1f} {used:12.1f} {density}")
total = sum(size for x, y, size in cells)
if abs(counted - total) > 1.0:
    raise SystemExit(f"the regions hold {counted:.1f} of {total:.1f} um2 of cells: they do not tile the core")
print(f"{'all':28s} {'':9s} {'':10s} {plan['free_area_um2']:12.1f} {total:12.1f} {total / plan['free_area_um2']:8.1%}")
