# -----------------------------------------------------------------------------
# stream_gds.py
# Final DEF merged with the kit's cell layouts
# -----------------------------------------------------------------------------

import os
import sys

import klayout.db as db

build_dir = os.environ["BUILD_DIR"]
pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
top = "bight_sync"
srams = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

# ---- DEF with abstracts ----
# LEF paths are absolute, because the reader counts relative ones from the DEF's folder
# and would drop the signal vias with a warning only.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(pdk, "libs.tech", "klayout", "tech", "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(pdk, "libs.ref", "sg13g2_sram", "lef", name + ".lef") for name in srams]
config.dbu = 0.001

layout = db.Layout()
layout.read(os.path.join(build_dir, "6_final.def"), options)
top_index = layout.cell(top).cell_index()

# ---- Cell layouts ----
# Abstract cells are emptied and then filled from the kit's GDS by name.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
layout.read(os.path.join(pdk, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
for name in srams:
    layout.read(os.path.join(pdk, "libs.ref", "sg13g2_sram", "gds", name + ".gds"))

# ---- Top only ----
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

result.write(os.path.join(build_dir, "6_final.gds"))
print(f"wrote 6_final.gds with {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
