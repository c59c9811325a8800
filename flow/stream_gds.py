import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True, help="the platform's KLayout technology")
parser.add_argument("--lyt-copy", required=True, help="run-time copy of the technology")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# TECHNOLOGY COPY
# The platform's technology names its LEF relative to the DEF's folder and would drop the
# vias of a DEF read from anywhere else, so the copy names every LEF by its full path. Fill
# from density_fill comes as met1.FILL to met5.FILL, which the platform does not map, so the
# copy sends each to the kit's fill datatype of its metal.
FILL_LAYERS = {"met1": "36/28", "met2": "41/28", "met3": "34/28", "met4": "51/28", "met5": "59/28"}

text = Path(arguments.lyt).read_text()
lef_files = "".join(f"<lef-files>{Path(lef).absolute()}</lef-files>" for lef in arguments.lef)
text, count = re.subn(r"<lef-files>[^<]*</lef-files>", lef_files, text)
if count != 1:
    sys.exit(f"{arguments.lyt}: expected one lef-files entry, found {count}")
fill_map = "".join(f";'{metal}.FILL : {layer}'" for metal, layer in FILL_LAYERS.items())
text, count = re.subn(r"(<lefdef>.*?<layer-map>layer_map\('[^)]*?)'\)", rf"\1'{fill_map})", text, flags=re.DOTALL)
if count != 1:
    sys.exit(f"{arguments.lyt}: expected one LEF/DEF layer map, found {count}")
Path(arguments.lyt_copy).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.lyt_copy).write_text(text)

# DEF
technology = db.Technology()
technology.load(arguments.lyt_copy)
layout = db.Layout()
layout.read(arguments.def_file, technology.load_layout_options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.def_file} has no cell {arguments.top}")

# The DEF reader gives each cell its LEF abstract. Those are emptied so that the layout of
# the same name from the GDS files takes their place. Vias and fill stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for gds in arguments.gds:
    layout.read(gds)

# TOP CELL
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(arguments.top).copy_tree(layout.cell(arguments.top))

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        print(f"ERROR cell {cell.name} has no layout in the GDS files")
        errors += 1
    if cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not used")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

streamed.write(arguments.out)
fill_shapes = 0
for metal, layer in FILL_LAYERS.items():
    number, datatype = (int(value) for value in layer.split("/"))
    index = streamed.find_layer(number, datatype)
    if index is not None:
        fill_shapes += sum(1 for _ in streamed.top_cell().begin_shapes_rec(index))
print(f"{arguments.out}: {streamed.cells()} cells, {fill_shapes} fill shapes on the kit's fill layers")
