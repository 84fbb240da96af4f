# ----------------------------------------------------------------------------
# eco_frozen.py   Frozen figures of the ECO from two DEFs
# ----------------------------------------------------------------------------
#
# python3 flow/eco_frozen.py START.def ECO.def eco_actions.txt

import hashlib
import re
import sys

start_path, eco_path, actions_path = sys.argv[1:4]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def is_fill(name, master):
    return name.startswith("FILLER_") or re.match(r"sg13g2_(fill|decap)_", master)


def read_def(path):
    """Cells as name: (master, x, y, orient), nets as name: digest of the wiring."""
    cells = {}
    nets = {}
    section = None
    net_name = None
    wiring = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"eco frozen: {path}: unread component line: {line.strip()}")
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
            elif section == "NETS":
                if words[0] == "-":
                    net_name = words[1]
                    wiring = hashlib.sha1()
                    rest = line.split("+", 1)
                    if len(rest) > 1:
                        wiring.update(rest[1].encode())
                elif net_name is not None:
                    wiring.update(line.encode())
                if line.rstrip().endswith(";") and net_name is not None:
                    nets[net_name] = wiring.hexdigest()
                    net_name = None
    return cells, nets


start_cells, start_nets = read_def(start_path)
eco_cells, eco_nets = read_def(eco_path)

swept = set()
for line in open(actions_path):
    words = line.split()
    if words and words[0] == "swept":
        swept.add(words[1])

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

added = sorted(name for name in eco_cells if name not in start_cells and not is_fill(name, eco_cells[name][0]))
removed = sorted(name for name in start_cells if name not in eco_cells and not is_fill(name, start_cells[name][0]))
resized = sorted(name for name in start_cells if name in eco_cells
                 and not is_fill(name, start_cells[name][0]) and start_cells[name][0] != eco_cells[name][0])
moved = sorted(name for name in start_cells if name in eco_cells
               and not is_fill(name, start_cells[name][0]) and start_cells[name][1:] != eco_cells[name][1:])
fill_start = {name for name in start_cells if is_fill(name, start_cells[name][0])}
fill_eco = {name for name in eco_cells if is_fill(name, eco_cells[name][0])}
fill_changed = len(fill_start ^ fill_eco) + sum(1 for name in fill_start & fill_eco
                                                if start_cells[name] != eco_cells[name])
rerouted = sorted(name for name in eco_nets if start_nets.get(name) != eco_nets[name])
new_nets = sum(1 for name in eco_nets if name not in start_nets)
gone_nets = sum(1 for name in start_nets if name not in eco_nets)

print(f"cells_added    {len(added)}")
print(f"cells_removed  {len(removed)}")
print(f"cells_resized  {len(resized)}")
print(f"cells_moved    {len(moved)}")
print(f"nets_rerouted  {len(rerouted)}  ({new_nets} of them new; {gone_nets} start nets gone)")
print(f"fill_changed   {fill_changed}  (filler and decap cells removed, added or moved)")
print()


def kind(name, master):
    if name.startswith("eco_cell_"):
        return "copied gate"
    if re.match(r"sg13g2_s?dfrbp", master):
        return "added register"
    if master.startswith("sg13g2_antenna"):
        return "antenna diode"
    return "repair buffer or gate"


counts = {}
for name in added:
    counts[kind(name, eco_cells[name][0])] = counts.get(kind(name, eco_cells[name][0]), 0) + 1
print("Added cells by kind")
for label, count in sorted(counts.items()):
    print(f"  {label:24s} {count}")
print()

print("Start cells removed, resized or moved")
for name in removed:
    reason = "swept: drove only logic that the patch replaced" if name in swept else "removed by repair"
    print(f"  removed  {name}  {start_cells[name][0]}  {reason}")
for name in resized:
    moves = ", moved in legalization" if name in moved else ""
    print(f"  resized  {name}  {start_cells[name][0]} -> {eco_cells[name][0]}  sized by timing repair{moves}")
for name in moved:
    if name in resized:
        continue
    print(f"  moved    {name}  {start_cells[name][0]}  moved in legalization")
