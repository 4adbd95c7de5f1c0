import os
import re

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
technology_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds")
memories = os.path.join(kit, "libs.ref", "sg13g2_sram", "gds")
memory_masters = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# the LEFs that the layout was built with
platform_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")

# the memories' GDS hold empty placeholder cells of the bit cell array
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_\w+")

# LEF paths are given whole, because the technology file counts its own from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(technology_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(technology_dir, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.join(platform_lef, name + ".lef")
                                   for name in ["sg13g2_tech", "sg13g2_stdcell"] + memory_masters]

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# the cells' own layouts replace their LEF views, and the router's via cells stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in [os.path.join(cells, "sg13g2_stdcell.gds")] + \
        [os.path.join(memories, master + ".gds") for master in memory_masters]:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top.name).copy_tree(top)

empty = [cell.name for cell in merged.each_cell()
         if cell.bbox().empty() and not allowed_empty.fullmatch(cell.name)]
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)[:20]))

merged.write(output)
print("wrote %s: %d cells under %s" % (output, merged.cells(), top.name))
