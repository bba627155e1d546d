"""Stream the routed DEF to GDS with the kit's cell and SRAM layouts."""

import os
import re
import sys

import klayout.db as db

build = os.environ.get("BUILD", "build/flow")
pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
top_name = "fce"

# The SRAM layouts leave these bit-cell kit cells empty on purpose
allowed_empty = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)"
)

# LEF paths are given in full, because the technology file would look for them beside the DEF
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [
    os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(pdk, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(pdk, "sg13g2_sram", "lef", name + ".lef") for name in macros]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(top_name)

# Cells from the DEF are abstracts: empty them and take the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(pdk, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
for name in macros:
    layout.read(os.path.join(pdk, "sg13g2_sram", "gds", name + ".gds"))

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top_name).copy_tree(top)

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

streamed.write(os.path.join(build, "final.gds"))
print(f"[INFO] {streamed.cells()} cells streamed to {os.path.join(build, 'final.gds')}, {errors} errors")
sys.exit(1 if errors else 0)
