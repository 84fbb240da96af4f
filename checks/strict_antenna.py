#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strict_antenna.py   Strict antenna deck from the kit's own
# ----------------------------------------------------------------------------

# The kit's antenna deck takes a net as protected once any diffusion joins
# it, even a driver that only a higher metal reaches, so long lower-metal
# wires into a gate pass. This writes a copy, into the build folder, in
# which each metal's and via's ratio counts unless a diode already joins
# the gate at that layer or below.

import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: strict_antenna.py KIT_ANTENNA.drc OUT.drc")
kit_deck, out_deck = sys.argv[1:]
if not os.path.isfile(kit_deck):
    sys.exit(f"strict_antenna: FAIL, no deck {kit_deck}")
text = open(kit_deck).read()

# Each edit must match exactly as often as expected, or the kit's deck has
# changed under it and the copy would be wrong
edits = [
    # diode flag: never set, so only the per-layer ratios decide
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    # per-layer ratio: the diode layer joins each evaluation
    ("{ var => eval(layer.to_s) }", "{ 'd' => diode, var => eval(layer.to_s) }", None),
    # and the ratio is zero where a diode is already joined
    ("area(#{var}) / area", "(area(d) > 0.16 ? 0 : area(#{var}) / area)", None),
]
for old, new, expected in edits:
    count = text.count(old)
    if count == 0 or (expected is not None and count != expected):
        sys.exit(f"strict_antenna: FAIL, '{old}' found {count} times in {kit_deck}")
    text = text.replace(old, new)

# The copy runs from the build folder but reads the kit's rule values
script_line = "script_dir = File.expand_path(File.dirname(__FILE__))"
if text.count(script_line) != 1:
    sys.exit(f"strict_antenna: FAIL, no single script_dir line in {kit_deck}")
text = text.replace(script_line, f"script_dir = '{os.path.dirname(os.path.abspath(kit_deck))}'")

with open(out_deck, "w") as out:
    out.write(text)
print(f"strict_antenna: wrote {out_deck}")
