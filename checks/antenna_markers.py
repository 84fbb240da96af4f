#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_markers.py   Marker count of the strict antenna deck
# ----------------------------------------------------------------------------

import os
import sys
import xml.etree.ElementTree as ET

MAX_PRINTS = 20

if len(sys.argv) != 2:
    sys.exit("usage: antenna_markers.py REPORT.lyrdb")
report = sys.argv[1]
if not os.path.isfile(report):
    sys.exit(f"antenna_markers: FAIL, no report {report}")
try:
    root = ET.parse(report).getroot()
except ET.ParseError as error:
    sys.exit(f"antenna_markers: FAIL, {report} does not parse: {error}")

# The deck declares every rule as a category, so a report without the Ant
# rules comes from a deck that did not run to its end
categories = [c.findtext("name") for c in root.iter("category")]
antenna_rules = [name for name in categories if name and name.startswith("Ant.")]
if not antenna_rules:
    sys.exit(f"antenna_markers: FAIL, no Ant rule in {report}")

counts = {name: 0 for name in antenna_rules}
places = []
items = root.find("items")
if items is None:
    sys.exit(f"antenna_markers: FAIL, no items section in {report}")
for item in items.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    if rule not in counts:
        sys.exit(f"antenna_markers: FAIL, marker of unknown rule '{rule}'")
    counts[rule] += 1
    if len(places) < MAX_PRINTS:
        places.append(f"{rule} {item.findtext('values/value', '').strip()[:120]}")

total = sum(counts.values())
for rule in antenna_rules:
    if counts[rule]:
        print(f"antenna {rule:24s} {counts[rule]}")
for place in places:
    print(f"  {place}")
print(f"antenna markers: {total} in {len(antenna_rules)} rules")
print("antenna_markers: " + ("PASS" if total == 0 else "FAIL"))
sys.exit(0 if total == 0 else 1)
