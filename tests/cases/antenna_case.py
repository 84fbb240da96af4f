#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_case.py   Antenna test layout with a late-joined diode
# ----------------------------------------------------------------------------

import sys

import klayout.db as kdb

if len(sys.argv) != 3 or sys.argv[2] not in ("metal1", "metal3"):
    sys.exit("usage: antenna_case.py OUT.gds metal1|metal3")
output, joined_on = sys.argv[1:]

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
layers = {name: layout.layer(number, 0) for name, number in
          [("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Via1", 19),
           ("Metal2", 10), ("Via2", 29), ("Metal3", 30)]}

def box(layer, x0, y0, x1, y1):
    top.shapes(layers[layer]).insert(kdb.DBox(x0, y0, x1, y1))

# Gate of 0.1 um2, contacted on the field poly
box("Activ", 0.0, 0.0, 2.0, 0.5)
box("GatPoly", 0.9, -0.3, 1.1, 1.4)
box("Cont", 0.92, 1.1, 1.08, 1.26)
box("Metal1", 0.8, 1.0, 1.2, 1.4)
box("Via1", 0.905, 1.105, 1.095, 1.295)

# 80 um2 of Metal2 on the gate, a ratio of 800 against 200
box("Metal2", 0.8, 1.0, 200.8, 1.4)

# An n+ diode of 1 um2 at the far end of the line
box("Activ", 199.8, 3.0, 200.8, 4.0)
box("Cont", 200.22, 3.42, 200.38, 3.58)
box("Metal1", 200.1, 3.3, 200.5, 3.7)

# Joined on Metal1, the diode protects the line as it is drawn. Joined only
# through Metal3, it joins after the Metal2 line is etched, which the kit's
# deck does not tell apart.
if joined_on == "metal1":
    box("Metal1", 200.1, 1.0, 200.5, 3.7)
    box("Via1", 200.205, 1.105, 200.395, 1.295)
else:
    box("Via1", 200.205, 3.405, 200.395, 3.595)
    box("Metal2", 200.1, 3.3, 200.5, 3.7)
    box("Via2", 200.205, 3.405, 200.395, 3.595)
    box("Via2", 200.205, 1.105, 200.395, 1.295)
    box("Metal3", 200.1, 1.0, 200.5, 3.7)

layout.write(output)
print(f"antenna_case: wrote {output}, diode joined on {joined_on}")
