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
