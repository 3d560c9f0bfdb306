import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
parser.add_argument("out")
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
# The technology names its LEF relative to the DEF's folder, so the files are named here in full.
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"stream: {arguments.def_file} has no cell {arguments.top}")

# The LEF abstracts give way to the cells' own layout.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(arguments.top).copy_tree(top)

errors = []
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
empty = []
for cell in streamed.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            errors.append(f"cell {cell.name} has no layout")
    if cell.name != arguments.top and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")

# A DEF read without its LEF vias streams with no cuts and only a warning, so every via that a route names
# must come out as a cell of its own.
used = set()
routes = False
with open(arguments.def_file) as text:
    for line in text:
        if line.startswith(("NETS", "SPECIALNETS")):
            routes = True
        elif line.startswith(("END NETS", "END SPECIALNETS")):
            routes = False
        elif routes:
            used.update(re.findall(r"\)\s+((?:VIA|via)\w*)", line))
streamed_names = {cell.name for cell in streamed.each_cell()}
for name in sorted(used):
    if f"VIA_{name}" not in streamed_names:
        errors.append(f"via {name} of the routes is missing from the stream")
if not used:
    errors.append("the DEF's routes name no via")

for name in empty:
    print(f"stream: {name} is empty, as allowed")
for error in errors:
    print(f"stream: {error}")
if errors:
    sys.exit(1)
streamed.write(arguments.out)
print(f"stream: {arguments.out}, {sum(1 for _ in streamed.each_cell())} cells")
