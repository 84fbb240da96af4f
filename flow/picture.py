#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture.py   Layout picture of a DEF for the README
# ----------------------------------------------------------------------------

import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram"

# views of cells, pads and macros
options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    platform + "/lef/sg13g2_io.lef",
    platform + "/lef/bondpad_70x70.lef",
    platform + "/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef",
    sram_kit + "/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef",
]

# render without labels
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#404040")
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.zoom_fit()

width = int(os.environ.get("PICTURE_WIDTH", "640"))
view.save_image(os.environ["PICTURE_PNG"], width, width)
