# ============================================================================
# gds_top.py
# Top GDS with the partition's layout merged in
# ============================================================================

import os
import re
import sys

import pya

design = os.environ["DESIGN"]
out = os.environ["OUT"]
port_dir = os.path.abspath(os.environ["PORT_DIR"])
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ----------------------------------------------------------------------------
# Technology and views
# ----------------------------------------------------------------------------

# The partition comes from its own GDS, and the SRAMs inside it have LEF
# views only, so they stay black boxes for sign-off.
allowed_empty = re.compile(r"fakeregfile_.*")

lef_dir = os.path.join(platform_dir, "lef")
lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(port_dir, "lpm_port.lef"),
]
gds_dir = os.path.join(platform_dir, "gds")
cell_gds = [
    os.path.join(gds_dir, "asap7sc7p5t_28_R_220121a.gds"),
    os.path.join(gds_dir, "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(gds_dir, "asap7sc7p5t_28_SL_220121a.gds"),
]
partition_gds = os.path.join(port_dir, "6_final.gds")

# LEF paths count from the DEF's folder, so every path here is absolute.
# A relative one loses the vias, or leaves the partition a dummy macro that
# mirrored copies flip off the die.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# ----------------------------------------------------------------------------
# DEF, cell layouts and partition
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(os.path.join(out, "6_final.def"), options)
top_index = layout.cell(design).cell_index()

# Every cell but the top and the vias is emptied and marked as a ghost, so
# that the GDS files below fill it. Cells that already hold shapes are kept
# when the partition's GDS brings them again.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

for path in cell_gds:
    layout.read(path)

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(partition_gds, merge)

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
