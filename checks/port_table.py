#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_table.py   Port timing logs as an RST table
# ----------------------------------------------------------------------------

import argparse
import sys

VERDICT = "port_timing:"
HEADINGS = ["Interface", "Mode", "Corner", "Check", "Slack (ns)", "Window used (ns)", "Startpoint", "Endpoint"]


def number(text):
    if text == "-":
        return None
    return float(text)


def read_log(path):
    rows = []
    verdict = None
    with open(path) as log:
        for line in log:
            if line.startswith("port "):
                fields = line.split()
                if len(fields) != 10:
                    raise ValueError(f"{path}: unparsed row: {line.rstrip()}")
                _, interface, mode, corner, check, slack, start, end, used, window = fields
                try:
                    rows.append({"interface": interface, "mode": mode, "corner": corner, "check": check,
                                 "slack": float(slack), "start": start, "end": end,
                                 "used": number(used), "window": number(window)})
                except ValueError:
                    raise ValueError(f"{path}: unparsed row: {line.rstrip()}")
            elif line.startswith(VERDICT):
                if "FAIL" in line:
                    raise ValueError(f"{path}: {line.strip()}")
                if line.strip() == f"{VERDICT} PASS":
                    verdict = "PASS"
    if verdict is None:
        raise ValueError(f"{path}: no verdict, the run did not finish")
    if not rows:
        raise ValueError(f"{path}: no interface rows")
    return rows


# Interfaces in the order the logs give them, an interface missing from one
# log going in after its predecessor in another
def interface_order(logs):
    order = []
    for rows in logs:
        previous = None
        for row in rows:
            name = row["interface"]
            if name not in order:
                order.insert(order.index(previous) + 1 if previous else 0, name)
            previous = name
    return order


def cells(row):
    used = "-"
    if row["used"] is not None:
        used = f"{row['used']:.3f} of {row['window']:.0f}"
    return [row["interface"], row["mode"], row["corner"], row["check"].replace("_", " "),
            f"{row['slack']:+.3f}", used, f"``{row['start']}``", f"``{row['end']}``"]


def rst_table(caption, lines):
    widths = [max(len(line[column]) for line in lines + [HEADINGS]) for column in range(len(HEADINGS))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def text(line):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths))).rstrip()

    table = [f".. table:: {caption}", "", rule, text(HEADINGS), rule]
    table += [text(line) for line in lines]
    table.append(rule)
    return "\n".join(table) + "\n"


def main():
    parser = argparse.ArgumentParser(description="RST table of the worst path of each interface")
    parser.add_argument("logs", nargs="+", help="port_timing.tcl logs, one a mode and corner, in table order")
    parser.add_argument("--caption", default="Worst path of each interface")
    arguments = parser.parse_args()

    logs = []
    try:
        for path in arguments.logs:
            logs.append(read_log(path))
    except (OSError, ValueError) as error:
        print(f"port_table: FAIL, {error}", file=sys.stderr)
        return 1

    lines = []
    for interface in interface_order(logs):
        for rows in logs:
            lines += [cells(row) for row in rows if row["interface"] == interface]
    sys.stdout.write(rst_table(arguments.caption, lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
