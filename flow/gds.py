# ============================================================================
# gds.py
# Partition GDS from the final DEF and cell layouts
# ============================================================================

import os
import re
import sys

import pya

design = os.environ["DESIGN"]
out = os.environ["OUT"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ----------------------------------------------------------------------------
# Technology and views
# ----------------------------------------------------------------------------

# The macros have LEF views only. Their cells stay empty in the GDS and are
# read as black boxes at sign-off.
allowed_empty = re.compile(r"fakeregfile_.*")

lef_dir = os.path.join(platform_dir, "lef")
lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeregfile_64x64.lef"),
    os.path.join(lef_dir, "fakeregfile_128x64.lef"),
]
gds_dir = os.path.join(platform_dir, "gds")
cell_gds = [
    os.path.join(gds_dir, "asap7sc7p5t_28_R_220121a.gds"),
    os.path.join(gds_dir, "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(gds_dir, "asap7sc7p5t_28_SL_220121a.gds"),
]

# The platform's technology holds the layer map. Its LEF paths are relative
# to the DEF, so they are replaced by absolute ones to keep the vias.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# ----------------------------------------------------------------------------
# DEF and cell layouts
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(os.path.join(out, "6_final.def"), options)
top_index = layout.cell(design).cell_index()

# The DEF reader fills each cell with its LEF shapes. They are cleared so
# that the kit's layouts take their place, except for the vias.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cell_gds:
    layout.read(path)

# ----------------------------------------------------------------------------
# Top cell and checks
# ----------------------------------------------------------------------------

final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"[WARNING] {cell.name} has no layout and stays a black box")
        else:
            print(f"[ERROR] {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)

final.write(os.path.join(out, "6_final.gds"))
print(f"[INFO] wrote {os.path.join(out, '6_final.gds')}, {final.cells()} cells")
