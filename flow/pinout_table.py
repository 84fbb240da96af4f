#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pinout_table.py   Pad table of the final DEF for the documentation
# ----------------------------------------------------------------------------

import os
import re
import sys

PADS = 86
SIDES = ["west", "south", "east", "north"]
PAD_CLASSES = {"PAD INPUT": "INPUT", "PAD OUTPUT": "OUTPUT", "PAD INOUT": "INOUT", "PAD POWER": "POWER"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def fail(message):
    sys.exit(f"pinout_table: {message}")


if len(sys.argv) != 3:
    fail("usage: pinout_table.py FINAL_DEF RUN_NAME")
def_path, run_name = sys.argv[1], sys.argv[2]

# ----------------------------------------------------------------------------
# Pad and bond pad views
# ----------------------------------------------------------------------------

if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the pad views cannot be found")
lef_folder = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"

pad_masters = {}
bond_masters = {}
for lef_name in ["sg13g2_io.lef", "bondpad_70x70.lef"]:
    macro = None
    with open(f"{lef_folder}/{lef_name}") as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = {"name": words[1]}
            elif macro and words[:1] == ["CLASS"]:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:1] == ["SIZE"]:
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro["name"]]:
                if "class" not in macro or "size" not in macro:
                    fail(f"{lef_name}: macro {macro['name']} has no CLASS or SIZE")
                if macro["class"] in PAD_CLASSES:
                    pad_masters[macro["name"]] = macro
                elif macro["class"] == "COVER":
                    bond_masters[macro["name"]] = macro
                macro = None
if not pad_masters or not bond_masters:
    fail(f"no pad or no bond pad macro in {lef_folder}")

# ----------------------------------------------------------------------------
# Final DEF
# ----------------------------------------------------------------------------

PLACED = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PORT = re.compile(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                  r"\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SECTIONS = ["COMPONENTS", "PINS", "SPECIALNETS", "NETS"]

dbu = None
die = None
pads = {}
bonds = {}
pins = {}
nets_of = {}
port_of = {}
seen = set()

section = None
statement = ""
in_header = False
with open(def_path) as def_file:
    for number, line in enumerate(def_file, 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                corners = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = (corners[2] - corners[0], corners[3] - corners[1])
            elif words[0] in SECTIONS and len(words) == 3:
                section = words[0]
                seen.add(section)
            continue
        if words[:2] == ["END", section]:
            section = None
            continue

        # Components and pins, one statement at a time
        if section in ("COMPONENTS", "PINS"):
            if section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] not in pad_masters \
                    and words[2] not in bond_masters and line.rstrip().endswith(";"):
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = PLACED.match(text.strip())
                master = text.split()[2] if len(text.split()) > 2 else ""
                if master in pad_masters or master in bond_masters:
                    if not match:
                        fail(f"line {number}: cannot read the placement of {text.split()[1]}")
                    name, master, x, y, orient = match.groups()
                    views = pad_masters if master in pad_masters else bond_masters
                    width, height = (round(side * dbu) for side in views[master]["size"])
                    if orient in ("W", "E", "FW", "FE"):
                        width, height = height, width
                    box = (int(x), int(y), int(x) + width, int(y) + height)
                    (pads if views is pad_masters else bonds)[name] = {"master": master, "box": box}
            else:
                name = text.split()[1]
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                use = re.search(r"\+\s+USE\s+(\w+)", text)
                ports = PORT.findall(text)
                if not ports:
                    fail(f"line {number}: pin {name} has no placed port")
                centres = []
                for x1, y1, x2, y2, x, y, orient in ports:
                    if orient != "N":
                        fail(f"line {number}: pin {name} is placed with orientation {orient}")
                    centres.append((int(x) + (int(x1) + int(x2)) // 2, int(y) + (int(y1) + int(y2)) // 2))
                pins[name] = {
                    "direction": direction.group(1) if direction else "",
                    "use": use.group(1) if use else "SIGNAL",
                    "centres": centres,
                }
            continue

        # Connections of the nets, up to the first option
        if words[0] == "-":
            net = words[1]
            in_header = True
        if in_header:
            head = line.split("+")[0]
            for instance, pin in CONNECTION.findall(head):
                if instance == "PIN":
                    port_of[net] = pin
                if instance in pads or instance in bonds:
                    nets_of.setdefault(instance, set()).add(net)
            if "+" in line or line.rstrip().endswith(";"):
                in_header = False

missing = [name for name in SECTIONS if name not in seen]
if missing or dbu is None or die is None:
    fail(f"{def_path} lacks {', '.join(missing + ['UNITS'] * (dbu is None) + ['DIEAREA'] * (die is None))}")

# ----------------------------------------------------------------------------
# Sides, order and bond pads
# ----------------------------------------------------------------------------

if len(pads) != PADS:
    fail(f"{len(pads)} pad cells, expected {PADS}")


def side_of(box):
    distances = {"west": box[0], "south": box[1], "east": die[0] - box[2], "north": die[1] - box[3]}
    return min(distances, key=distances.get)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# A bond pad belongs to a pad when it lies outboard of the pad's outer edge
# and its centre falls within the pad's width
def outboard(pad_box, bond_box, side):
    x, y = centre(bond_box)
    if side == "west":
        return bond_box[2] <= pad_box[0] and pad_box[1] <= y <= pad_box[3]
    if side == "east":
        return bond_box[0] >= pad_box[2] and pad_box[1] <= y <= pad_box[3]
    if side == "south":
        return bond_box[3] <= pad_box[1] and pad_box[0] <= x <= pad_box[2]
    return bond_box[1] >= pad_box[3] and pad_box[0] <= x <= pad_box[2]


owner = {}
rows = []
for name, pad in pads.items():
    side = side_of(pad["box"])
    candidates = [bond for bond, value in bonds.items() if outboard(pad["box"], value["box"], side)]
    if not candidates:
        fail(f"pad {name} ({pad['master']}) on the {side} side has no bond pad")
    bond = min(candidates, key=lambda bond: abs(sum(centre(bonds[bond]["box"])) - sum(centre(pad["box"]))))
    if bond in owner:
        fail(f"bond pad {bond} serves both {owner[bond]} and {name}")
    owner[bond] = name

    # Signal by the bond pad's net, which must be that of the pad too
    bond_nets = nets_of.get(bond, set())
    if len(bond_nets) != 1:
        fail(f"bond pad {bond} of pad {name} is on nets {sorted(bond_nets) or 'none'}")
    net = bond_nets.pop()
    signal = port_of.get(net)
    if signal not in pins:
        fail(f"net {net} of pad {name} has no port")

    # Supply pads join their nets by pin pattern, so only signal pads are listed
    if pins[signal]["use"] not in ("POWER", "GROUND") and net not in nets_of.get(name, set()):
        fail(f"pad {name} is not on {net}, the net of its bond pad")
    bond_centre = centre(bonds[bond]["box"])
    if not any(abs(x - bond_centre[0]) <= 1 and abs(y - bond_centre[1]) <= 1 for x, y in pins[signal]["centres"]):
        fail(f"port {signal} has no pin at the centre of bond pad {bond}")

    # Direction of the port against the pad cell
    pin = pins[signal]
    pad_class = PAD_CLASSES[pad_masters[pad["master"]]["class"]]
    if pad_class == "POWER":
        if pin["use"] not in ("POWER", "GROUND"):
            fail(f"supply pad {name} ({pad['master']}) carries {signal}, a {pin['use'].lower()} port")
        direction = pin["use"].lower()
    else:
        if pin["direction"] != pad_class:
            fail(f"pad {name} ({pad['master']}) carries {signal}, an {pin['direction'].lower()} port")
        direction = DIRECTIONS[pad_class]

    along = centre(pad["box"])[1] if side in ("west", "east") else centre(pad["box"])[0]
    rows.append({"signal": signal, "direction": direction, "master": pad["master"], "side": side,
                 "along": along, "bond": bond_centre})

unused = sorted(set(bonds) - set(owner))
if unused:
    fail(f"bond pads without a pad: {', '.join(unused)}")
ports = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
unpadded = sorted(ports - {row["signal"] for row in rows})
if unpadded:
    fail(f"ports without a pad: {', '.join(unpadded)}")

# West and east from south to north, north and south from west to east
rows.sort(key=lambda row: (SIDES.index(row["side"]), row["along"]))
for side in SIDES:
    for order, row in enumerate([row for row in rows if row["side"] == side], 1):
        row["order"] = order

# ----------------------------------------------------------------------------
# Page
# ----------------------------------------------------------------------------


def microns(value):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


counts = [str(sum(row["side"] == side for row in rows)) for side in SIDES]
print(".. " + "-" * 76)
print(".. pinout.rst   Pad table of the chip")
print(".. " + "-" * 76)
print(f".. Generated by flow/pinout_table.py from the final DEF of layout run {run_name};")
print(".. do not edit. Included by the integration notes.")
print()
print(f"The {len(rows)} pads of layout run {run_name} are listed below. The table is")
print("generated from the run's final DEF by flow/pinout_table.py. West and east")
print("pads are counted from south to north, north and south pads from west to")
print(f"east, and the west, south, east and north sides hold {', '.join(counts[:3])} and")
print(f"{counts[3]} pads. The bond pad centre is given in um from the lower-left corner")
print(f"of the {int(die[0] / dbu):,} um by {int(die[1] / dbu):,} um die.")
print()
print(".. table:: Pads")
print()
heads = ["Signal", "Direction", "Pad cell", "Side", "Order", "Bond pad x", "Bond pad y"]
cells = [[row["signal"], row["direction"], row["master"], row["side"], str(row["order"]),
          microns(row["bond"][0]), microns(row["bond"][1])] for row in rows]
widths = [max(len(line[column]) for line in cells + [heads]) for column in range(len(heads))]
rule = "   " + "  ".join("=" * width for width in widths)
print(rule)
print("   " + "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
print(rule)
for line in cells:
    print("   " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
print(rule)
