
import openroad
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb('build/flow/place/4_placed.odb')
block = design.getBlock()
with open('/work/main/runs/pictures/picture_v7f2k7dw/boxes.txt', "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macro"
        elif master.isCore() and not master.isFiller() and master.getType() != "CORE_WELLTAP":
            kind = "cell"
        else:
            continue
        box = inst.getBBox()
        out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
