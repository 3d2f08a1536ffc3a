# =============================================================================
#  stream_gds.py  --  GDS of a routed level from its DEF and the cell layouts
# =============================================================================

import os
import re
import sys

import klayout.db as db

level, def_file, gds_file = sys.argv[1:4]
platform = os.environ["PLATFORM_DIR"]

# -----------------------------------------------------------------------------
#  Layer map and views
# -----------------------------------------------------------------------------

# The technology file gives the layer map. Its LEF paths are relative to the
# DEF's folder, so the views are named here with full paths instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_2048x39.lef",
]]

# A top also reads the LEF of each hardened block from its own folder, the
# routed view where one is written and the placed abstract before.
out_dir = os.path.dirname(os.path.dirname(os.path.abspath(def_file)))
for folder in sorted(os.listdir(out_dir)):
    for view in (f"views/{folder}.lef", f"abstract/{folder}.lef"):
        path = os.path.join(out_dir, folder, view)
        if folder != level and os.path.exists(path):
            lefdef.lef_files = lefdef.lef_files + [path]
            break
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(level)

# -----------------------------------------------------------------------------
#  Cell layouts
# -----------------------------------------------------------------------------

# Cells other than the top and its vias are emptied and then filled from the
# kit's GDS, which merges by cell name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

kit_cells = {cell.name for cell in layout.each_cell()
             if not cell.is_empty() and cell.name != level and not cell.name.startswith("VIA")}

# -----------------------------------------------------------------------------
#  Hardened blocks
# -----------------------------------------------------------------------------

# An instance that is still empty and no register file is a hardened block,
# filled from its own final GDS (BLOCK_GDS_DIR, by default the folder of this
# level's build). The block's own vias and other cells take its name as a
# prefix, and its standard cells are the kit's already read.
block_dir = os.environ.get("BLOCK_GDS_DIR", out_dir)
blocks = sorted({layout.cell(index).name for index in top.each_child_cell()
                 if layout.cell(index).is_empty()
                 and not re.match(r"^(fake(regfile|ram7)_|VIA)", layout.cell(index).name)})
for block in blocks:
    block_gds = os.path.join(block_dir, block, "final.gds")
    if not os.path.exists(block_gds):
        sys.exit(f"stream_gds: no GDS of the hardened block {block} at {block_gds}")
    source = db.Layout()
    source.read(block_gds)
    if not source.has_cell(block):
        sys.exit(f"stream_gds: {block_gds} has no cell {block}")
    for cell in list(source.each_cell()):
        if cell.name != block and cell.name not in kit_cells and not re.match(r"^fake(regfile|ram7)_", cell.name):
            cell.name = f"{block}_{cell.name}"
    staged = gds_file + f".{block}.gds"
    source.write(staged)
    layout.cell(block).ghost_cell = True
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(staged, merge)
    os.remove(staged)
    if layout.cell(block).is_empty():
        sys.exit(f"stream_gds: {block} stayed empty after reading {block_gds}")
    print(f"stream_gds: {block} merged from {block_gds}")

# -----------------------------------------------------------------------------
#  Top cell alone
# -----------------------------------------------------------------------------

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(level)
result_top.copy_tree(top)

# The register files have no layout and stay empty cells.
allowed_empty = re.compile(r"^fake(regfile|ram7)_")
missing = [cell.name for cell in result.each_cell()
           if cell.is_empty() and cell.name != level and not allowed_empty.match(cell.name)]
if missing:
    sys.exit(f"stream_gds: no layout for {', '.join(sorted(missing))}")

result.write(gds_file)
print(f"stream_gds: {level} written to {gds_file}, {result.cells()} cells")
