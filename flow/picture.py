#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture.py   Layout picture of a DEF for the documentation
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"picture: {message}")


platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram"
lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    platform + "/lef/sg13g2_io.lef",
    platform + "/lef/bondpad_70x70.lef",
    platform + "/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef",
    sram_kit + "/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef",
]

# ----------------------------------------------------------------------------
# Cell outlines from the views
# ----------------------------------------------------------------------------

sizes = {}
for path in lef_files:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))

# ----------------------------------------------------------------------------
# Placement and supply stripes
# ----------------------------------------------------------------------------

# Signal wires, pins, obstructions and labels are left out, so that the
# picture shows the floorplan and no cell or net names
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_files
for item in ["routing", "pins", "lef_pins", "obstructions", "labels", "lef_labels", "blockages",
             "placement_blockages", "regions", "fills", "via_geometry"]:
    setattr(config, "produce_" + item, False)
config.special_routing_suffix = ".PG"

layout = db.Layout()
layout.read(os.environ["PICTURE_DEF"], options)

# ----------------------------------------------------------------------------
# One layer per kind
# ----------------------------------------------------------------------------

KINDS = ["macro", "grid", "cells", "filler", "pad", "supply", "bond", "die"]
layers = {kind: layout.layer(1000 + number, 0) for number, kind in enumerate(KINDS)}


def kind_of(name):
    if name.startswith("bondpad"):
        return "bond"
    if re.match(r"sg13g2_IOPad(IO)?V(dd|ss)$", name):
        return "supply"
    if name.startswith("sg13g2_IOPad"):
        return "pad"
    if name == "sg13g2_Corner" or re.match(r"sg13g2_Filler\d+$", name):
        return "filler"
    if name.startswith("RM_IHPSG13"):
        return "macro"
    if re.match(r"sg13g2_(decap|fill)_", name) or not name.startswith("sg13g2_"):
        return None
    return "cells"


for cell in layout.each_cell():
    kind = kind_of(cell.name)
    if kind is None or cell.parent_cells() == 0:
        continue
    if cell.name not in sizes:
        fail(f"no view gives the size of {cell.name}")
    width, height = sizes[cell.name]
    cell.shapes(layers[kind]).insert(db.DBox(0, 0, width, height))

# The grid's stripes, not the Metal1 rails along the rows
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in ("Metal5.PG", "TopMetal1.PG", "TopMetal2.PG"):
        layout.copy_layer(index, layers["grid"])
    elif name == "OUTLINE":
        layout.copy_layer(index, layers["die"])

top = layout.top_cell()
for kind in KINDS:
    if db.Region(top.begin_shapes_rec(layers[kind])).is_empty():
        fail(f"nothing of kind {kind} in {os.environ['PICTURE_DEF']}")

# ----------------------------------------------------------------------------
# Colours and image
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, True)
view.clear_layers()

# Later layers are drawn on top
COLOURS = {
    "macro":  (0xe8c89a, 0xa07840, 1),
    "grid":   (0xe08080, 0xe08080, 0),
    "cells":  (0x2a5d95, 0x2a5d95, 0),
    "filler": (0xc8c8c8, 0xc8c8c8, 0),
    "pad":    (0x505050, 0x303030, 1),
    "supply": (0x902020, 0x601010, 1),
    "bond":   (0xe0b000, 0x806000, 1),
    "die":    (0xffffff, 0x000000, 1),
}
for kind in KINDS:
    fill, frame, frame_width = COLOURS[kind]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{1000 + KINDS.index(kind)}/0"
    properties.name = kind
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = frame_width
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()

# Three times oversampling turns the 5 um cells into a density shade
width = int(os.environ.get("PICTURE_WIDTH", "700"))
box = top.dbbox()
height = round(width * box.height() / box.width())
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 1, 3, 0, db.DBox(), False)
