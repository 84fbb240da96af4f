#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_verdict.py   Static drop of every activity at the common power
# ----------------------------------------------------------------------------

import argparse
import json
import math
import sys

LIMIT_PCT = 2.0
MARGIN    = 1.25
RAILS     = ("VDD", "VSS")
REGIONS   = (("south-west", "south", "south-east"),
             ("west", "centre", "east"),
             ("north-west", "north", "north-east"))


class CheckError(Exception):
    pass


def core_power_mw(path):
    try:
        with open(path) as source:
            groups = json.load(source)
        return 1000.0 * (groups["Total"]["total"] - groups["Pad"]["total"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"no core power in {path} ({error})")


def signoff_core_mw(path):
    try:
        with open(path) as source:
            report = json.load(source)
        figures = report["figures"]
        return figures["power_mw"] - figures["pad_power_mw"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"no core power in the sign-off report {path} ({error})")


def worst_pin(path, rail, supply):
    worst = None
    pins = 0
    try:
        with open(path) as source:
            header = source.readline().strip().split(",")
            if header[-1] != "Voltage" or len(header) != 6:
                raise CheckError(f"{path} has an unknown header")
            for line in source:
                fields = line.rstrip("\n").split(",")
                if len(fields) != 6:
                    raise CheckError(f"cannot read '{line.strip()}' in {path}")
                try:
                    x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                except ValueError:
                    raise CheckError(f"cannot read '{line.strip()}' in {path}")
                drop = supply - volts if rail == "VDD" else volts
                if worst is None or drop > worst[0]:
                    worst = (drop, fields[0], x, y)
                pins += 1
    except OSError as error:
        raise CheckError(f"no voltages: {error}")
    if pins == 0:
        raise CheckError(f"{path} holds no pin")
    return worst, pins


def read_layout(path):
    die, macros = None, []
    try:
        with open(path) as source:
            for line in source:
                kind, name, *box = line.strip().split(",")
                box = [float(value) for value in box]
                if kind == "die":
                    die = box
                elif kind == "macro":
                    macros.append((name, box))
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path} ({error})")
    if die is None:
        raise CheckError(f"{path} has no die")
    return die, macros


def region(die, x, y):
    column = min(2, int(3 * (x - die[0]) / (die[2] - die[0])))
    row = min(2, int(3 * (y - die[1]) / (die[3] - die[1])))
    return REGIONS[row][column]


def nearest_macro(macros, x, y):
    best = None
    for name, (x0, y0, x1, y1) in macros:
        distance = math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1))
        if best is None or distance < best[1]:
            best = (name.replace("\\", ""), distance)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check_dir")
    parser.add_argument("activities", nargs="+")
    parser.add_argument("--signoff-report", metavar="ACTIVITY=REPORT", default="")
    parser.add_argument("--supply", type=float, required=True, help="VDD of the solved corner in volts")
    arguments = parser.parse_args()
    supply = arguments.supply
    if not supply > 0.0:
        raise CheckError(f"supply of {supply} V")
    check_dir, names = arguments.check_dir, arguments.activities

    own = {name: core_power_mw(f"{check_dir}/ir_power_{name}.json") for name in names}
    for name, power in own.items():
        if not power > 0.0:
            raise CheckError(f"core power of {name} is {power} mW")

    # The sign-off's figure for the same activity counts where it is higher
    powers = dict(own)
    notes = {name: "" for name in names}
    if arguments.signoff_report:
        name, _, path = arguments.signoff_report.partition("=")
        if name not in own or not path:
            raise CheckError(f"cannot use --signoff-report {arguments.signoff_report}")
        signoff = signoff_core_mw(path)
        powers[name] = max(own[name], signoff)
        notes[name] = f" (sign-off {signoff:.2f} mW)"

    heavier = max(powers, key=powers.get)
    target_mw = MARGIN * powers[heavier]
    die, macros = read_layout(f"{check_dir}/ir_layout.csv")

    # Drops scale with the currents, because the grid and the sources stay
    # the same, so each activity's solution is scaled to the common power
    rows = []
    for name in names:
        scale = target_mw / own[name]
        for rail in RAILS:
            (drop, instance, x, y), pins = worst_pin(f"{check_dir}/ir_voltage_{name}_{rail}.csv", rail, supply)
            macro, distance = nearest_macro(macros, x, y)
            rows.append({
                "activity": name, "rail": rail, "core_mw": round(own[name], 3),
                "scale": round(scale, 4), "pins": pins,
                "drop_mv": round(1000.0 * drop, 3),
                "scaled_mv": round(1000.0 * drop * scale, 3),
                "scaled_pct": round(100.0 * drop * scale / supply, 3),
                "instance": instance.replace("\\", ""), "x": x, "y": y,
                "region": region(die, x, y), "macro": macro, "macro_um": round(distance, 1),
            })

    print(f"power: {', '.join(f'{name} {own[name]:.2f} mW{notes[name]}' for name in names)}; "
          f"analysed at {MARGIN} x {powers[heavier]:.2f} = {target_mw:.2f} mW ({heavier})")
    print(f"{'activity':14s} {'rail':4s} {'own mV':>7s} {'scale':>6s} {'mV':>7s} {'drop':>6s}  worst pin")
    for row in rows:
        print(f"{row['activity']:14s} {row['rail']:4s} {row['drop_mv']:7.2f} {row['scale']:6.3f} "
              f"{row['scaled_mv']:7.2f} {row['scaled_pct']:5.2f}%  {row['instance']} "
              f"({row['x']:.1f}, {row['y']:.1f}) {row['region']}, "
              f"{row['macro_um']:.0f} um from {row['macro']}")

    worst = max(rows, key=lambda row: row["scaled_pct"])
    with open(f"{check_dir}/ir_result.json", "w") as out:
        json.dump({"limit_pct": LIMIT_PCT, "target_mw": round(target_mw, 3), "heavier": heavier,
                   "worst": worst, "rows": rows}, out, indent=1)

    failed = [row for row in rows if row["scaled_pct"] > LIMIT_PCT]
    print(f"worst: {worst['rail']} under {worst['activity']}, {worst['scaled_pct']:.2f}% "
          f"against {LIMIT_PCT}% at {worst['instance']}")
    if failed:
        for row in failed:
            print(f"ir: FAIL, {row['rail']} under {row['activity']} drops {row['scaled_pct']:.2f}%")
        return 1
    print("ir: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ir: FAIL, {error}")
        sys.exit(1)
