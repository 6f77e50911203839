# ============================================================================
# merge_gds.py -- routed DEF merged with cell and macro layouts
# ============================================================================

import os
import sys

import pya

design = os.environ["DESIGN"]

# ----------------------------------------------------------------------------
# DEF with the LEFs named outright
# ----------------------------------------------------------------------------
# The technology file finds its LEFs from the DEF's folder, so a run-time
# copy of its options names every LEF by its full path
lef_files = os.environ["LEF_FILES"].split()
missing = [path for path in lef_files if not os.path.isabs(path) or not os.path.isfile(path)]
for path in missing:
    print(f"[ERROR] LEF {path} is not an existing absolute path")
if missing:
    sys.exit(1)

technology = pya.Technology()
technology.load(os.environ["LYT_FILE"])
options = technology.load_layout_options
options.lefdef_config.map_file = os.environ["MAP_FILE"]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.cell(design)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Abstract cells from the DEF are emptied, then filled by the GDS of the
# same name
abstracts = {}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        abstracts[cell.name] = cell.cell_index()
        cell.clear()

# A level that holds a hardened block of its own renames its via cells
# first: the block's GDS has via cells of the same names, and reading it
# would add this level's via shapes to the block's own (the top's Metal3
# to Metal4 via array, drawn for its Metal4 straps, changed 335 um2 of the
# partition's Metal4 in trial run T29)
prefix = os.environ.get("VIA_PREFIX", "")
if prefix:
    for cell in list(layout.each_cell()):
        if cell.name.startswith("VIA_"):
            layout.rename_cell(cell.cell_index(), prefix + cell.name)

for path in os.environ["GDS_FILES"].split():
    layout.read(path)

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
errors = 0
for name, index in abstracts.items():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0:
        print(f"[ERROR] no layout for cell {name}")
        errors += 1

unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in unused:
    layout.prune_cell(index, -1)

# Without timestamps the same layout gives the same file, so a rebuild can
# be compared byte for byte and a block's sign-off holds for its rebuild
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.environ["OUT_FILE"], save)
print(f"wrote {os.environ['OUT_FILE']}: {len(abstracts)} cells, {errors} without layout")
sys.exit(1 if errors else 0)
