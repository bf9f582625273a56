import re
import sys

import pya

# variables given by klayout -rd: def_file, out_file, top, tech_file, lef_files, gds_files, allow_empty
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# the LEF views of cells and blocks give way to their layouts; vias from the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()

# The partition's GDS holds the library cells too: later files overwrite
# cells of the same name, so that no shape is drawn twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in gds_files.split():
    layout.read(name, merge)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
empty = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:
        if empty and empty.fullmatch(cell.name):
            print(f"empty by intent: {cell.name}")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

result.write(out_file)
print(f"wrote {out_file}, {errors} errors")
sys.exit(1 if errors else 0)
