import re
import sys

import pya

# klayout -rd: design_name, in_def, tech_file, gds_files, allow_empty, out_file
technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)
top = layout.cell(design_name)

# Cells keep only the vias that the DEF reader drew; every other cell takes
# its layout from a GDS file.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# A partition's GDS repeats the kit cells and its own copy replaces the
# empty cell of the same name, so each file overwrites what it names.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    layout.read(path, options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design_name).copy_tree(top)

allowed = re.compile(allow_empty)
missing = []
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"merge: {cell.name} has no layout, as allowed")
        else:
            missing.append(cell.name)
if missing:
    print("merge: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

merged.write(out_file)
print(f"merge: {out_file}, {merged.cells()} cells")
