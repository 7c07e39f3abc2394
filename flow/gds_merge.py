# ============================================================================
# gds_merge.py : Final DEF streamed to GDS with the cells' layouts
# ============================================================================
#
# klayout -zz -r flow/gds_merge.py -rd def=DEF -rd out=GDS -rd lyt=LYT
#         -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..." -rd black_boxes="fakeram*"

import fnmatch
import sys

import klayout.db as db

names = globals()
def_file = names["def"]
out_file = names["out"]
lef_files = names["lefs"].split()
gds_files = names["gds"].split()
black_boxes = names.get("black_boxes", "").split()

# ----------------------------------------------------------------------------
# Layer map and reader settings of the platform
# ----------------------------------------------------------------------------

technology = db.Technology()
technology.load(names["lyt"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# Cells keep only their names from the LEF and stay empty (ghost cells) until
# they take their layout from the cell libraries' GDS, so that every instance
# stays a reference to its cell. The DEF's vias are drawn by the reader.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

used = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
library = db.Layout()
for path in gds_files:
    library.read(path)
found = {cell.name: cell for cell in library.each_cell()}

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or not cell.is_ghost_cell():
        continue
    if cell.name in found:
        cell.clear()
        cell.copy_tree(found[cell.name])
    elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in black_boxes):
        cell.clear()
    else:
        missing.append(cell.name)

if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
    sys.exit(1)

# The library's own top cells and any cell brought in twice are dropped, so
# that the stream holds one top cell.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        layout.delete_cell(cell.cell_index())

tops = [cell.name for cell in layout.each_cell() if cell.is_top()]
if tops != [top.name]:
    print(f"gds: top cells {tops}, one expected")
    sys.exit(1)

layout.write(out_file)
print(f"gds: {out_file}, {len(used)} cells, top {top.name}")
