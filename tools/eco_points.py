# ----------------------------------------------------------------------------
# eco_points.py   Changed compare points from the eqcheck report
# ----------------------------------------------------------------------------
#
# python3 tools/eco_points.py STATUS compare.json compare.log [open.txt] > points.txt
#
# STATUS is eqcheck's exit code. With search: points, eqcheck exits 2 and
# names each point that differs; those it could not decide are listed by
# 'eqcheck open' and count as changed too.

import json
import re
import sys

status = int(sys.argv[1])
report = json.load(open(sys.argv[2]))
log = open(sys.argv[3]).read()
open_list = sys.argv[4] if len(sys.argv) > 4 else None


def fail(message):
    sys.exit(f"eco points: {message}")


if status == 0 and report.get("verdict") == "EQUIVALENT":
    print("eco points: the netlists are equivalent, no point changed", file=sys.stderr)
    sys.exit(0)

codes = [reason.get("code") for reason in report.get("reasons", [])]
if status != 2 or codes != ["points-left"]:
    fail(f"eqcheck exit {status}, verdict {report.get('verdict')}, reasons {codes}: no list of points")

counts = re.findall(r"(\d+) compare points seem to differ and (\d+) are not decided", log)
if len(counts) != 1:
    fail("no count of differing and undecided points in the log")
differ, undecided = (int(value) for value in counts[0])

# The reason's objects list every point left, as "differs NAME:KIND"; the
# diagnosis names only the first few hundred
reason = report["reasons"][0]
objects = reason.get("objects", [])
if len(objects) != reason.get("objects_count") or len(objects) != differ + undecided:
    fail(f"the log counts {differ} + {undecided} points, the report lists {len(objects)}")
# The diagnosis is written only on some runs
diagnosis = report.get("diagnosis", {})
if diagnosis.get("unmatched"):
    fail(f"registers without partner: {diagnosis['unmatched'][:3]}")

kinds = {"data": "data", "clock": "clock", "clear or preset": "clear"}
points = set()
for item in objects:
    state, _, point = item.partition(" ")
    if state not in ("differs", "undecided", "open"):
        fail(f"unread point: {item}")
    match = re.fullmatch(r"(.+):(data|clock|clear or preset)", point)
    points.add(f"{match.group(1)}:{kinds[match.group(2)]}" if match else point)
# The diagnosis calls a clock gate's enable its input, the reason its data,
# and a clear is "clear or preset" there
failing = {re.sub(r":input$", ":data", item["golden"]) for item in diagnosis.get("failing", [])}
if not failing <= points:
    fail("the diagnosis names points that the reason does not list")

# Undecided points count as changed
if undecided:
    if not open_list:
        fail(f"{undecided} points are undecided and no list of them was written")
    points.update(line.strip() for line in open(open_list) if line.strip())

for point in sorted(points):
    print(point)
print(f"eco points: {differ} points differ, {undecided} undecided", file=sys.stderr)
