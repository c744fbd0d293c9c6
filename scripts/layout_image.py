# ============================================================================
# layout_image.py  Small picture of a placed or routed level
# ============================================================================
#
# Usage: LEVEL=sdt_lane_group [STAGE=13_final] klayout -zz -r scripts/layout_image.py

import os
import sys

import klayout.db as db
import klayout.lay as lay

level = os.environ["LEVEL"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
stage = os.environ.get("STAGE", "7_detail_place")
picture = f"runs/{level}_{'routed' if stage in ('11_detail_route', '13_final') else 'placed'}.png"
definition = f"build/{level}/{stage}.def"
lefs = [
    f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
    f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
]
if level == "sdt_top":
    lefs.append("build/sdt_lane_group/views/sdt_lane_group.lef")
for path in [definition] + lefs:
    if not os.path.isfile(path):
        sys.exit(f"layout_image: cannot read {path}")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, 500, 500 if level == "sdt_lane_group" else 900)
print(f"layout_image: {picture}")
