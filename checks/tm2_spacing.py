#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tm2_spacing.py   TopMetal2 spacing of wide lines (TM2.bR)
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as kdb

# Kit rule TM2.bR
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

# TopMetal2 drawing and fill
TM2_LAYERS = [(134, 0), (134, 22)]

MAX_PRINTS = 20

if len(sys.argv) < 2:
    sys.exit("usage: tm2_spacing.py LAYOUT.gds|LAYOUT.def [LEF ...]")
layout_file = sys.argv[1]
if not os.path.isfile(layout_file):
    sys.exit(f"tm2_spacing: FAIL, no layout {layout_file}")

# A DEF goes through the kit's layer map, for a look before the GDS exists
options = kdb.LoadLayoutOptions()
if layout_file.endswith(".def"):
    config = options.lefdef_config
    config.map_file = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map")
    config.lef_files = sys.argv[2:]
    config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(layout_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"tm2_spacing: FAIL, {len(tops)} top cells in {layout_file}")
top = tops[0]
dbu = layout.dbu

def um(value):
    return int(round(value / dbu))

lines = kdb.Region()
for layer, datatype in TM2_LAYERS:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        lines.insert(kdb.Region(top.begin_shapes_rec(index)))
lines.merge()
if lines.is_empty():
    sys.exit(f"tm2_spacing: FAIL, no TopMetal2 in {layout_file}")

# Parts wider than 5 um survive an opening by half that width
wide = lines.sized(-um(WIDE_UM / 2)).sized(um(WIDE_UM / 2)) & lines

# Gaps under 5 um with a parallel run over 50 um, kept where one side is
# wide; each gap is grown by 10 nm to overlap its lines
gaps = lines.space_check(um(SPACE_UM), False, kdb.Metrics.Projection, None, um(RUN_UM) + 1, None)
violations = []
for pair in gaps.each():
    gap = kdb.Region(pair.polygon(0)).sized(um(0.01))
    if not (gap & wide).is_empty():
        violations.append(pair)

# Report
print(f"{layout_file}: top cell {top.name}, {lines.count()} TopMetal2 polygons, {wide.count()} wide parts")
for pair in violations[:MAX_PRINTS]:
    box = pair.bbox()
    print(f"  space {pair.distance() * dbu:.3f} um at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f})"
          f" to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
print(f"TM2.bR: {len(violations)} violations (space < {SPACE_UM} um, width > {WIDE_UM} um,"
      f" parallel run > {RUN_UM} um)")
if violations:
    print("tm2_spacing: FAIL")
    sys.exit(1)
print("tm2_spacing: PASS")
