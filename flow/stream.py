# stream a routed DEF to GDS with the cells' own layouts, in klayout batch mode:
#   klayout -zz -r flow/stream.py -rd def_file=D -rd top=T -rd out=O -rd lefs="..." -rd gds="..." -rd empty=REGEX -rd platform=P
import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
# LEF paths count from the DEF's folder, and a macro whose LEF is not found is placed without its size,
# so that a mirrored copy lands a width off: give them whole
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cells come from their own layouts, not from the LEF's outlines
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(empty) if empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
result.write(out)
print(f"stream: wrote {out}")
