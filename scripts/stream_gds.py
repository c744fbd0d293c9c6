# ============================================================================
# stream_gds.py  GDS of a routed level from its DEF
# ============================================================================
#
# Usage: LEVEL=sdt_lane_group klayout -zz -r scripts/stream_gds.py

import os
import sys

import klayout.db as db

level = os.environ["LEVEL"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
definition = f"build/{level}/13_final.def"
output = f"build/{level}/final.gds"

lefs = [
    f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]
cell_layouts = [f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
if level == "sdt_lane_group":
    macros = ["RM_IHPSG13_2P_256x32_c2_bm_bist"]
else:
    macros = ["RM_IHPSG13_1P_256x64_c2_bm_bist"]
for macro in macros:
    lefs.append(f"{kit}/sg13g2_sram/lef/{macro}.lef")
    cell_layouts.append(f"{kit}/sg13g2_sram/gds/{macro}.gds")
if level == "sdt_top":
    lefs.append("build/sdt_lane_group/views/sdt_lane_group.lef")
    cell_layouts.append("build/sdt_lane_group/final.gds")

for path in [definition] + lefs + cell_layouts:
    if not os.path.isfile(path):
        print(f"stream_gds: cannot read {path}")
        sys.exit(1)

# The LEF and map paths are given in full, because the technology file's
# own paths count from the DEF's folder and a miss drops every via.
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(level)
if top is None:
    print(f"stream_gds: no cell {level} in {definition}")
    sys.exit(1)

# Cell views from the DEF are emptied and replaced by the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(level)
result_top.copy_tree(top)

# Every cell that the DEF places must have found its layout
errors = 0
for instance in result_top.each_inst():
    cell = result.cell(instance.cell_index)
    if cell.is_empty():
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
for cell in result.top_cells():
    if cell.name != level:
        print(f"stream_gds: orphan cell {cell.name}")
        errors += 1
if errors:
    print(f"stream_gds: {errors} error(s)")
    sys.exit(1)

result.write(output)
print(f"stream_gds: {output}")
