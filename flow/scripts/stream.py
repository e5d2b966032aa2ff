# ============================================================================
# stream.py: routed DEF merged with cell and partition layouts
# ============================================================================

# Run by klayout -zz with design_name, in_def, in_files, out_file, tech_file
# and allow_empty given by -rd.

import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)  # noqa: F821
layout = pya.Layout()
layout.read(in_def, tech.load_layout_options)  # noqa: F821
top = layout.cell(design_name)  # noqa: F821

# Cells from the LEF views are emptied for their layouts; the vias that the
# DEF defines stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# The DEF's vias keep their geometry: a partition's layout may define a via
# of the same name with another enclosure (pdngen's VIA45_1_2_58_58 has a
# wider M4 cut enclosure at the top than in the slice), so a clash renames
# the design's own
names = set()
for path in in_files.split():  # noqa: F821
    other = pya.Layout()
    other.read(path)
    names.update(cell.name for cell in other.each_cell())
for cell in layout.each_cell():
    if cell.name.startswith("VIA_") and cell.name in names:
        cell.name = f"{design_name}_{cell.name}"  # noqa: F821

# A partition's layout holds its own copy of every standard cell it uses.
# Read with the default conflict mode, each copy added its shapes to the
# cell of the same name (three times over at the top), so a cell read again
# replaces the one before.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in in_files.split():  # noqa: F821
    layout.read(path, merge)

# The design's own tree only
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design_name).copy_tree(top)  # noqa: F821

# Checks
errors = 0
allowed = re.compile(allow_empty) if allow_empty else None  # noqa: F821
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:  # noqa: F821
        print(f"stream: cell {cell.name} is not placed in {design_name}")  # noqa: F821
        errors += 1
if errors:
    sys.exit(1)

result.write(out_file)  # noqa: F821
print(f"stream: {out_file} written")  # noqa: F821
