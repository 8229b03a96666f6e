# ============================================================================
# gds.py
# Level GDS from the final DEF and cell layouts
# ============================================================================

import os
import re
import sys

import pya

# klayout -rd level=partition or level=top
level = globals().get("level")
if level not in ("partition", "top"):
    print(f"[ERROR] level must be partition or top, not {level}")
    sys.exit(1)

design = os.environ["DESIGN"]
out = os.environ["OUT"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ----------------------------------------------------------------------------
# Technology and views
# ----------------------------------------------------------------------------

# The SRAMs have LEF views only, so their cells stay empty in the GDS, at
# the top inside the partition's layout, and are read as black boxes at
# sign-off.
allowed_empty = re.compile(r"fakeregfile_.*")

lef_dir = os.path.join(platform_dir, "lef")
lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
]
if level == "top":
    port_dir = os.path.abspath(os.environ["PORT_DIR"])
    lef_files.append(os.path.join(port_dir, "lpm_port.lef"))
else:
    lef_files += [
        os.path.join(lef_dir, "fakeregfile_64x64.lef"),
        os.path.join(lef_dir, "fakeregfile_128x64.lef"),
    ]
gds_dir = os.path.join(platform_dir, "gds")
cell_gds = [
    os.path.join(gds_dir, "asap7sc7p5t_28_R_220121a.gds"),
    os.path.join(gds_dir, "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(gds_dir, "asap7sc7p5t_28_SL_220121a.gds"),
]

# The platform's technology holds the layer map. LEF paths count from the
# DEF's folder, so every path here is absolute. A relative one loses the
# vias, or leaves the partition a dummy macro that mirrored copies flip off
# the die.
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

# The DEF reader fills each cell with its LEF shapes. They are cleared so
# that the kit's layouts take their place, except for the vias. At the top
# they are also marked as ghosts, so that the partition's GDS fills its own
# cell, and cells that already hold shapes are kept when it brings them
# again.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        if level == "top":
            cell.ghost_cell = True

for path in cell_gds:
    layout.read(path)

if level == "top":
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(os.path.join(port_dir, "6_final.gds"), merge)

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
