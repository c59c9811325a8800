"""Digest of what revision B's floorplan and pin stages take from revision A's database.

The floorplan stage copies the die, the core, the rows, the macro places and the placement
blockages from FLOORPLAN_FROM, and the pin stage the signal ports' shapes. This script
writes those, and nothing else, as sorted text to OUTPUT. The stage keys hash this text
instead of the database, so that a database with the same outline, rows, macros, blockages
and pins (revision A's grid database or its final one) gives the same revision B layout.
"""
import os

import odb

import settings

path = settings.text("INPUT")
if not os.path.exists(path):
    raise SystemExit(f"{path} does not exist")
database = odb.dbDatabase.create()
odb.read_db(database, path)
if database.getChip() is None or database.getChip().getBlock() is None:
    raise SystemExit(f"no block in {path}")
block = database.getChip().getBlock()


def box(rect):
    return f"{rect.xMin()} {rect.yMin()} {rect.xMax()} {rect.yMax()}"


lines = [f"units {block.getDbUnitsPerMicron()}", f"die {box(block.getDieArea())}", f"core {box(block.getCoreArea())}"]
for row in block.getRows():
    origin = row.getOrigin()
    lines.append(f"row {row.getName()} {row.getSite().getName()} {origin[0]} {origin[1]} {row.getOrient()} "
                 f"{row.getDirection()} {row.getSiteCount()} {row.getSpacing()}")
macros = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        location = inst.getLocation()
        lines.append(f"macro {inst.getName()} {inst.getMaster().getName()} {location[0]} {location[1]} {inst.getOrient()}")
        macros += 1
for blockage in block.getBlockages():
    lines.append(f"blockage {box(blockage.getBBox())} {round(blockage.getMaxDensity(), 3)}")
ports = 0
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    ports += 1
    for pin in term.getBPins():
        shapes = " ".join(f"{shape.getTechLayer().getName()} {box(shape)}" for shape in pin.getBoxes())
        lines.append(f"port {term.getName()} {term.getIoType()} {pin.getPlacementStatus()} {shapes}")
if not macros or not ports or not block.getRows():
    raise SystemExit(f"{path} has {macros} macros, {ports} signal ports and {len(block.getRows())} rows")
with open(settings.text("OUTPUT"), "w") as output:
    output.write("\n".join(sorted(lines)) + "\n")
print(f"frozen digest of {path}: {len(lines)} lines, {macros} macros, {ports} signal ports")
