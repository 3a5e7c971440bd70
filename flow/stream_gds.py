# GDS stream of the final layout
import os
import sys

import klayout.db as db

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
build = os.environ["FLOW_BUILD"]
design = "alness_sib"
srams = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]

# Read the DEF with the LEFs it was placed with and the kit's layer map
# The map puts pin shapes on the drawing and the pin datatype, and labels on the text datatype.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(pdk, "libs.tech", "klayout", "tech", "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(pdk, "libs.ref", "sg13g2_sram", "lef", name + ".lef") for name in srams]
layout = db.Layout()
print("reading", os.path.join(build, "6_final.def"))
layout.read(os.path.join(build, "6_final.def"), options)
top = layout.cell(design)

# Empty the abstract cells, keeping the router's vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Fill them from the kit's cell and SRAM layouts
gds_files = [os.path.join(pdk, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(pdk, "libs.ref", "sg13g2_sram", "gds", name + ".gds") for name in srams
]
for name in gds_files:
    print("merging", name)
    layout.read(name)

# Copy the design's own tree into a clean layout
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# Check that every cell has a layout, apart from the SRAMs' empty bit-cell placeholders
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        print("error: cell", cell.name, "has no layout")
        errors += 1
for cell in result.top_cells():
    if cell.name != design:
        print("error: cell", cell.name, "is not under", design)
        errors += 1
if errors:
    sys.exit(1)

output = os.path.join(build, "6_final.gds")
result.write(output)
print("wrote", output, "with", result.cells(), "cells")
