#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_slew.py   Clock-path slew limits of the SDC, measured per corner
# ----------------------------------------------------------------------------

import os
import re
import shlex
import subprocess
import sys

MODES = ["func", "mbist", "capture", "shift"]
CORNERS = ["slow", "typ", "fast"]

if len(sys.argv) not in (3, 4):
    sys.exit("usage: clock_slew.py ROUTER_COMMAND LOG_DIR [SDC_DIR]")
router = shlex.split(sys.argv[1])
log_dir = sys.argv[2]
sdc_dir = sys.argv[3] if len(sys.argv) == 4 else "constraints"


def sdc_lines(path, seen):
    """Lines of an SDC and of the files that it sources, continuations joined."""
    if path in seen:
        return []
    seen.add(path)
    if not os.path.isfile(path):
        sys.exit(f"clock_slew: FAIL, {path} not found")
    text = open(path).read().replace("\\\n", " ")
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        line = "" if line.lstrip().startswith("#") else line.strip()
        match = re.match(r"source\s+(\S+)$", line)
        if match:
            lines += sdc_lines(match.group(1), seen)
        elif line:
            lines.append((path, number, line))
    return lines


# Limits by mode
limits = {}
for mode in MODES:
    for path, number, line in sdc_lines(f"{sdc_dir}/{mode}.sdc", set()):
        if not line.startswith("set_max_transition") or "-clock_path" not in line:
            continue
        match = re.match(r"set_max_transition\s+([0-9.]+)\s+-clock_path\s+"
                         r"\[(?:all_clocks|get_clocks\s+\{?([\w\s*]+?)\}?)\]\s*$", line)
        if not match:
            sys.exit(f"clock_slew: FAIL, cannot read {path}:{number}: {line}")
        limits[mode] = (float(match.group(1)), match.group(2) or "*")

if not limits:
    print("clock_slew: no SDC of the modes " + ", ".join(MODES) +
          " sets set_max_transition -clock_path, so no clock-path slew limit applies")
    sys.exit(0)

# Each limited mode at each corner
os.makedirs(log_dir, exist_ok=True)
failures = 0
for mode, (limit, clocks) in limits.items():
    for corner in CORNERS:
        environment = dict(os.environ, CHECK_CORNER=corner, CHECK_SDC=f"{sdc_dir}/{mode}.sdc",
                           CHECK_LIMIT=str(limit), CHECK_CLOCKS=clocks)
        log = os.path.join(log_dir, f"clock_slew_{mode}_{corner}.log")
        with open(log, "w") as out:
            status = subprocess.run(router + ["-exit", "checks/clock_slew.tcl"], env=environment,
                                    stdout=out, stderr=subprocess.STDOUT).returncode
        text = open(log).read()
        for line in text.splitlines():
            if line.startswith(("clock slew:", "clock_slew:", "  ")):
                print(f"{mode} {corner}: {line}")
        if status != 0 or "clock_slew: PASS" not in text:
            failures += 1
            print(f"{mode} {corner}: FAIL (exit {status}, log {log})")

if failures:
    print(f"clock_slew: FAIL, {failures} of {len(limits) * len(CORNERS)} runs")
    sys.exit(1)
print("clock_slew: PASS")
