#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chain_table.py   Chain lengths and groups from the chain table
# ----------------------------------------------------------------------------

import csv
import re
import sys

CHAINS = 6
GROUPS = "abc"

# Flops shift one bit a cycle, lockup latches none
FLOP = re.compile(r"sg13g2_sdfr\w+$")
LATCH = re.compile(r"sg13g2_dll\w+$")

if len(sys.argv) != 2:
    sys.exit("usage: chain_table.py CHAINS_CSV")

flops = {}
positions = {}
groups = {}
with open(sys.argv[1], newline="") as table:
    reader = csv.DictReader(table)
    expected = ["chain", "position", "instance", "master", "group", "tree"]
    if reader.fieldnames != expected:
        sys.exit(f"chain table: columns {reader.fieldnames}, expected {expected}")
    for row in reader:
        line = reader.line_num
        try:
            chain = int(row["chain"])
            position = int(row["position"])
        except (TypeError, ValueError):
            sys.exit(f"chain table line {line}: cannot read {row}")
        master = row["master"] or ""
        if FLOP.match(master):
            flops[chain] = flops.get(chain, 0) + 1
        elif not LATCH.match(master):
            sys.exit(f"chain table line {line}: {master} is neither a scan flop nor a lockup latch")
        if row["group"] not in GROUPS:
            sys.exit(f"chain table line {line}: group {row['group']!r}")
        if groups.setdefault(chain, row["group"]) != row["group"]:
            sys.exit(f"chain table line {line}: chain {chain} leaves group {groups[chain]}")
        positions.setdefault(chain, []).append(position)

if sorted(positions) != list(range(CHAINS)):
    sys.exit(f"chain table: chains {sorted(positions)}, expected 0 to {CHAINS - 1}")
for chain, found in positions.items():
    if sorted(found) != list(range(len(found))):
        sys.exit(f"chain table: positions of chain {chain} are not 0 to {len(found) - 1}")

# Plusargs of the shift testbench
print(" ".join(f"+length_{chain}={flops.get(chain, 0)} +group_{chain}={GROUPS.index(groups[chain])}"
               for chain in range(CHAINS)))
