#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tm2_spacing_case.py   TopMetal2 test layout with two TM2.bR violations
# ----------------------------------------------------------------------------

import sys

import klayout.db as kdb

if len(sys.argv) != 2:
    sys.exit("usage: tm2_spacing_case.py OUT.gds")

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
tm2 = layout.layer(134, 0)

def line(x0, y0, x1, y1):
    top.shapes(tm2).insert(kdb.DBox(x0, y0, x1, y1))

# Violation: two 10 um straps 4 um apart over 60 um
line(0, 0, 60, 10)
line(0, 14, 60, 24)

# Violation: a 10 um strap and a 2 um line 4.5 um apart over 80 um
line(100, 0, 180, 10)
line(100, 14.5, 180, 16.5)

# Legal: 10 um straps 4 um apart over only 40 um
line(200, 0, 240, 10)
line(200, 14, 240, 24)

# Legal: 3 um lines 4 um apart over 100 um, neither wide
line(300, 0, 400, 3)
line(300, 7, 400, 10)

# Legal: 10 um straps exactly 5 um apart over 100 um
line(500, 0, 600, 10)
line(500, 15, 600, 25)

# Legal: exactly 5 um wide lines 4 um apart over 100 um
line(700, 0, 800, 5)
line(700, 9, 800, 14)

layout.write(sys.argv[1])
