#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_layer.py   Signal routing held to the top routing layer
# ----------------------------------------------------------------------------
#
# usage: top_layer.py FINAL_DEF TOP_LAYER
#
# Every wire and via of a signal net must lie on Metal1 up to TOP_LAYER, and
# a port pin above it only on a bond pad, whose top metal carries the port.

import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = {"Cont": 0, "Via1": 1, "Via2": 2, "Via3": 3, "Via4": 4, "TopVia1": 5, "TopVia2": 6}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    print(f"top_layer: FAIL, {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: top_layer.py FINAL_DEF TOP_LAYER")
def_path, top_layer = sys.argv[1], sys.argv[2]
if top_layer not in LAYERS:
    fail(f"unknown top layer {top_layer}")
allowed = set(LAYERS[:LAYERS.index(top_layer) + 1])
highest_cut = LAYERS.index(top_layer)


def transform(orient, x0, y0, x1, y1):
    """Pin rectangle turned as the pin's orientation turns it."""
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient in ("S", "FN"):
            x = -x
        if orient in ("S", "FS"):
            y = -y
        if orient in ("E", "W", "FE", "FW"):
            x, y = (-y, x) if orient in ("W", "FE") else (y, -x)
            if orient in ("FE", "FW"):
                x = -x
        corners.append((x, y))
    xs = [c[0] for c in corners]
    ys = [c[1] for c in corners]
    return min(xs), min(ys), max(xs), max(ys)


section = None
bond_pads = []
via_tops = {}
pins = []
pin = None
via_name = None
wires = {}
offenders = []
net = None
layer_after = {"ROUTED", "NEW", "FIXED", "COVER"}

with open(def_path) as text:
    for line_number, line in enumerate(text, 1):
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
            section = None
            continue
        if section is None:
            if tokens[0] in ("VIAS", "COMPONENTS", "PINS", "NETS"):
                section = tokens[0]
            continue

        if section == "VIAS":
            if tokens[0] == "-":
                via_name = tokens[1]
                via_tops[via_name] = -1
            for index, token in enumerate(tokens):
                if token in CUTS:
                    via_tops[via_name] = max(via_tops[via_name], CUTS[token])
                if token == "+" and index + 1 < len(tokens) and tokens[index + 1] == "LAYERS":
                    for cut in tokens[index + 2:index + 5]:
                        if cut in CUTS:
                            via_tops[via_name] = max(via_tops[via_name], CUTS[cut])

        elif section == "COMPONENTS":
            if tokens[0] != "-":
                continue
            size = re.match(r"bondpad_(\d+)x(\d+)$", tokens[2])
            if not size:
                continue
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not match:
                fail(f"line {line_number}: bond pad without a place")
            x, y = int(match.group(1)), int(match.group(2))
            width, height = int(size.group(1)) * 1000, int(size.group(2)) * 1000
            if match.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            bond_pads.append((x, y, x + width, y + height))

        elif section == "PINS":
            if tokens[0] == "-":
                pin = {"name": tokens[1], "shapes": [], "place": None, "line": line_number}
                pins.append(pin)
            match = re.search(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                pin["shapes"].append((match.group(1), *map(int, match.groups()[1:])))
            match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                pin["place"] = (int(match.group(1)), int(match.group(2)), match.group(3))

        elif section == "NETS":
            if tokens[0] == "-":
                net = tokens[1]
            for index, token in enumerate(tokens):
                if token in layer_after and index + 1 < len(tokens):
                    layer = tokens[index + 1]
                    if layer not in LAYERS:
                        fail(f"line {line_number}: cannot read the layer of '{line.strip()}'")
                    wires[layer] = wires.get(layer, 0) + 1
                    if layer not in allowed:
                        offenders.append(f"net {net} wire on {layer} (line {line_number})")
                elif token in via_tops:
                    if via_tops[token] > highest_cut:
                        offenders.append(f"net {net} via {token} (line {line_number})")
                elif re.match(r"TopVia", token):
                    offenders.append(f"net {net} via {token} (line {line_number})")

if not wires:
    fail("no routed signal wire found")
if not bond_pads:
    fail("no bond pad found")

# Port pins above the top layer only on a bond pad
high_pins = 0
for pin in pins:
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        if layer not in LAYERS:
            fail(f"pin {pin['name']}: cannot read layer {layer}")
        if layer in allowed:
            continue
        if pin["place"] is None or pin["place"][2] not in ORIENTS:
            fail(f"pin {pin['name']} has no place (line {pin['line']})")
        px, py, orient = pin["place"]
        rx0, ry0, rx1, ry1 = transform(orient, x0, y0, x1, y1)
        box = (px + rx0, py + ry0, px + rx1, py + ry1)
        high_pins += 1
        if not any(b[0] <= box[0] and b[1] <= box[1] and box[2] <= b[2] and box[3] <= b[3]
                   for b in bond_pads):
            offenders.append(f"pin {pin['name']} on {layer} off every bond pad (line {pin['line']})")

counts = ", ".join(f"{layer} {wires[layer]}" for layer in LAYERS if layer in wires)
print(f"top_layer: signal wire segments by layer: {counts}")
print(f"top_layer: {high_pins} port pins above {top_layer}, {len(bond_pads)} bond pads")
for offender in offenders[:20]:
    print(f"  {offender}")
if offenders:
    fail(f"{len(offenders)} shapes above {top_layer} outside the bond pads")
print("top_layer: PASS")
