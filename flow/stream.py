# Final GDS from the DEF, with the kit's cell layouts
# Run: klayout -zz -r flow/stream.py -rd def_file=X.def -rd technology=X.lyt -rd top=NAME
#      -rd cell_files="A.gds B.gds" -rd empty_cells="fakeram.*" -rd out=X.gds

import re

import pya

# Set by klayout's -rd options
settings = globals()
top_name = settings["top"]
cell_files = settings["cell_files"].split()
allowed_empty = re.compile(settings["empty_cells"])

tech = pya.Technology()
tech.load(settings["technology"])

layout = pya.Layout()
layout.read(settings["def_file"], tech.load_layout_options)
if not layout.has_cell(top_name):
    raise RuntimeError(f"stream: no cell {top_name} in {settings['def_file']}")

# The DEF reader draws each cell from its LEF abstract. Those are cleared and filled from the
# kit's GDS, except the vias, which the reader makes itself.
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_files:
    layout.read(path)

# Only the top's tree is kept, which drops the library cells that the design does not use
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(layout.cell(top_name))

missing = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allowed_empty.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"stream: {cell.name} has no layout")
            missing += 1
print(f"stream: {final.cells()} cells from {len(cell_files)} cell libraries")
if missing:
    raise RuntimeError(f"stream: {missing} cells without layout")

final.write(settings["out"])
