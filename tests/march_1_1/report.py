#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# report.py   Failed checks of the march parts on both releases
# ----------------------------------------------------------------------------

import collections
import pathlib
import re
import sys

# Decoder state that each part aims at, as named by the covers of march_check
AIMS = {
    "outer": "outer_pass_met",
    "ingest": "pass1_job_met",
    "arrival": None,
    "pass1": "pass1_job_met",
    "pass2": "pass2_job_met",
    "readout": "pass1_job_met",
    "idle": None,
}
COVERS = ("pass1_job_met", "outer_pass_met", "pass2_job_met")

ASSERTION = re.compile(r"Assertion failed in \S*u_march_check\.(\w+)")
BENCH_ERROR = re.compile(r"^ERROR\s+[\d.]+ ns\s+(.*)$")
COVER_LINE = re.compile(r"^C '(.*)' (\d+)$")


def read_run(work, name, part):
    log = work / f"{name}.{part}.log"
    run = {"verdict": "no log", "errors": [], "assertions": collections.Counter(), "covers": {}}
    if not log.exists():
        return run
    run["verdict"] = "crash"
    for line in log.read_text(errors="replace").splitlines():
        match = ASSERTION.search(line)
        if match:
            run["assertions"][match.group(1)] += 1
        match = BENCH_ERROR.match(line)
        if match:
            run["errors"].append(match.group(1))
        if line.startswith("BENCH PASS"):
            run["verdict"] = "pass"
        elif line.startswith("BENCH FAIL"):
            run["verdict"] = "fail"

    # cover counts, named in the point's text
    data = work / f"{name}.{part}.dat"
    if data.exists():
        for line in data.read_text(errors="replace").splitlines():
            match = COVER_LINE.match(line)
            if match:
                for cover in COVERS:
                    if cover in match.group(1):
                        run["covers"][cover] = run["covers"].get(cover, 0) + int(match.group(2))
    return run


def main():
    work = pathlib.Path(sys.argv[1])
    parts = sys.argv[2:]
    problems = []

    for part in parts:
        old = read_run(work, "1_1", part)
        new = read_run(work, "now", part)
        aim = AIMS[part]

        print(f"== {part}")
        print(f"   release 1.1  bench {old['verdict']}, {len(old['errors'])} bench errors, "
              f"{sum(old['assertions'].values())} failed assertions")
        for text in dict.fromkeys(old["errors"]):
            print(f"     bench      {text}")
        for assertion, count in sorted(old["assertions"].items()):
            print(f"     assertion  {assertion} x{count}")
        met = ", ".join(f"{cover} {new['covers'].get(cover, 0)}" for cover in COVERS)
        print(f"   current      bench {new['verdict']}, {len(new['errors'])} bench errors, "
              f"{sum(new['assertions'].values())} failed assertions; covers {met}")
        for text in dict.fromkeys(new["errors"]):
            print(f"     bench      {text}")

        # expectations
        if new["verdict"] != "pass" or new["assertions"]:
            problems.append(f"{part}: the current RTL fails")
        if not new["covers"]:
            problems.append(f"{part}: no cover counts read")
        elif aim is not None and new["covers"].get(aim, 0) == 0:
            problems.append(f"{part}: the march missed its aim ({aim} not met)")
        elif aim is None and any(new["covers"].values()):
            problems.append(f"{part}: the march met a busy decoder")
        if old["verdict"] in ("no log", "crash"):
            problems.append(f"{part}: release 1.1 run ended without a verdict")
        if aim is not None and not old["assertions"]:
            problems.append(f"{part}: no march assertion failed on release 1.1")
        if part == "outer" and old["verdict"] != "fail":
            problems.append("outer: release 1.1 passes the bench")
        if part == "idle" and (old["verdict"] != "pass" or old["assertions"]):
            problems.append("idle: release 1.1 fails a march on an idle chip")

    print()
    for text in problems:
        print(f"MARCH_1_1 MISS {text}")
    print("MARCH_1_1 FAIL" if problems else "MARCH_1_1 PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
