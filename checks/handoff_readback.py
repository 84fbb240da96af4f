#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_readback.py   Hand-off views read back by other tools
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import subprocess
import sys
import tomllib

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "mbist", "capture", "shift"]
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}
TOLERANCE = 0.01
TOP = "mantis_chip"

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
parser.add_argument("--build", required=True, help="build folder that the sign-off's [files] point into")
parser.add_argument("--config", default="signoff/mantis_chip.toml")
parser.add_argument("--out", required=True, help="folder for logs")
parser.add_argument("--timer", required=True, help="command of the static timer")
parser.add_argument("--synthesis", required=True, help="command of the synthesis tool")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--only", default="gds,lef,liberty,sdc,arcs")
args = parser.parse_args()
checks = args.only.split(",")
if not checks or not set(checks) <= {"gds", "lef", "liberty", "sdc", "arcs"}:
    sys.exit(f"handoff_readback: FAIL, unknown checks in '{args.only}'")
os.makedirs(args.out, exist_ok=True)
handoff = os.path.abspath(args.handoff)
netlist = os.path.join(handoff, f"{TOP}.v")

failures = []


def fail(check, text):
    failures.append(check)
    print(f"FAIL {check}: {text}")


def need(path):
    if not os.path.isfile(path):
        sys.exit(f"handoff_readback: FAIL, {path} not found")
    return path


def run(name, command, env):
    """One tool session, its log kept; the log must end with the done mark."""
    log = os.path.join(args.out, f"{name}.log")
    with open(log, "w") as stream:
        status = subprocess.run(command, env={**os.environ, **env}, stdout=stream,
                                stderr=subprocess.STDOUT, timeout=1800).returncode
    text = open(log, errors="replace").read()
    if status != 0 or "readback: done" not in text:
        return None, log
    return text, log


# ----------------------------------------------------------------------------
# Sign-off's files and the netlist's ports
# ----------------------------------------------------------------------------

config = tomllib.load(open(args.config, "rb"))
files = {key: value.replace("$build", args.build) for key, value in config["files"].items()}

ports = {}
header = open(need(netlist)).read(1 << 20)
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                            header, re.M):
    if msb:
        for bit in range(int(lsb), int(msb) + 1):
            ports[f"{name}[{bit}]"] = direction
    else:
        ports[name] = direction
print(f"netlist: {len(ports)} ports in {netlist}")

# ----------------------------------------------------------------------------
# Chip GDS against sign-off's file and the final DEF
# ----------------------------------------------------------------------------

gds_file = os.path.join(handoff, f"{TOP}.gds")
lef_file = os.path.join(handoff, f"{TOP}.lef")
layout = {}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            sha.update(block)
    return sha.hexdigest()


def die_of_def(path):
    text = open(path).read(1 << 16)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                                                text).groups()]
    return tuple(box)


# Pin and label layers of a LEF layer in the GDS, from the kit's layer map
def kit_layers(lef_layer):
    pin = label = None
    map_file = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.map")
    for line in open(need(map_file)):
        fields = line.split()
        if len(fields) == 4 and fields[0] == lef_layer and "LEFPIN" in fields[1].split(","):
            pin = (int(fields[2]), int(fields[3]))
        if len(fields) == 4 and fields[0] == "NAME" and fields[1] == f"{lef_layer}/PIN":
            label = (int(fields[2]), int(fields[3]))
    return pin, label


def pin_shapes(top, shapes_layer, label_layer, dbu):
    """Sorted (name, box) of each pin shape, named by the label inside it."""
    boxes = [shape.box for shape in top.shapes(shapes_layer).each() if shape.is_box()]
    pins = []
    for shape in top.shapes(label_layer).each():
        if not shape.is_text():
            continue
        point = shape.text.trans.disp
        inside = [box for box in boxes if box.contains(point)]
        if len(inside) != 1:
            pins.append((shape.text.string, None))
            continue
        box = inside[0].to_dtype(dbu)
        pins.append((shape.text.string, (round(box.left, 3), round(box.bottom, 3),
                                         round(box.right, 3), round(box.top, 3))))
    return sorted(pins, key=str), len(boxes)


if "gds" in checks or "lef" in checks:
    import klayout.db as kdb

    gds = kdb.Layout()
    gds.read(need(gds_file))
    tops = gds.top_cells()
    box = tops[0].bbox().to_dtype(gds.dbu)
    layout["gds"] = (gds, tops, (box.left, box.bottom, box.right, box.top))

if "gds" in checks:
    gds, tops, die = layout["gds"]
    signoff_gds = need(files["gds"])
    ours, theirs = digest(gds_file), digest(signoff_gds)
    print(f"gds: sha256 {ours[:16]} (hand-off) {theirs[:16]} (files.gds {signoff_gds})")
    if ours != theirs:
        fail("gds", "the hand-off GDS is not the file that sign-off judges")
    names = [cell.name for cell in tops]
    print(f"gds: top cells {names}")
    if names != [TOP]:
        fail("gds", f"top cells {names}, expected [{TOP}]")
    def_die = die_of_def(need(files["def"]))
    print(f"gds: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um at ({die[0]}, {die[1]}), "
          f"DEF {def_die[2] - def_die[0]:.3f} x {def_die[3] - def_die[1]:.3f} um")
    if any(abs(a - b) > 0.001 for a, b in zip(die, def_die)):
        fail("gds", f"die {die} of the GDS differs from the DEF's {def_die}")

# ----------------------------------------------------------------------------
# Abstract against the GDS and the netlist
# ----------------------------------------------------------------------------

if "lef" in checks:
    gds, tops, die = layout["gds"]
    lef = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.produce_labels = True
    options.lefdef_config.produce_pins = True
    lef.read(need(lef_file), options)
    macro = lef.cell(TOP)
    if macro is None:
        fail("lef", f"no macro {TOP}")
    else:
        layers = {lef.get_info(index).name: index for index in lef.layer_indexes()}
        outline = kdb.Region(macro.shapes(layers["OUTLINE"])).bbox().to_dtype(lef.dbu)
        size = (outline.left, outline.bottom, outline.right, outline.top)
        print(f"lef: outline {size[2] - size[0]:.3f} x {size[3] - size[1]:.3f} um")
        if any(abs(a - b) > 0.001 for a, b in zip(size, die)):
            fail("lef", f"outline {size} differs from the GDS's die {die}")
        pin_layers = sorted(name[:-4] for name in layers if name.endswith(".PIN"))
        lef_pins, gds_pins, gds_boxes = [], [], 0
        for name in pin_layers:
            shapes, count = pin_shapes(macro, layers[f"{name}.PIN"], layers[f"{name}.LABEL"], lef.dbu)
            lef_pins += shapes
            pin, label = kit_layers(name)
            if pin is None or label is None:
                fail("lef", f"no pin or label layer of {name} in the kit's layer map")
                continue
            shapes, count = pin_shapes(tops[0], gds.layer(*pin), gds.layer(*label), gds.dbu)
            gds_pins += shapes
            gds_boxes += count
        print(f"lef: {len(lef_pins)} pin shapes on {', '.join(pin_layers)}; "
              f"GDS {len(gds_pins)} labels on {gds_boxes} pin shapes")
        for name, box in lef_pins + gds_pins:
            if box is None:
                fail("lef", f"label {name} lies on no single pin shape")
        for item in sorted(set(lef_pins) ^ set(gds_pins), key=str):
            side = "LEF" if item in lef_pins else "GDS"
            fail("lef", f"pin {item[0]} at {item[1]} only in the {side}")
        names = {name for name, box in lef_pins}
        for name in sorted(names ^ (set(ports) | SUPPLIES)):
            fail("lef", f"pin {name} {'only in the LEF' if name in names else 'of the netlist missing'}")

# ----------------------------------------------------------------------------
# Sessions of the synthesis tool and the timer
# ----------------------------------------------------------------------------

timer = shlex.split(args.timer)
synthesis = shlex.split(args.synthesis)
sessions = {}

# The kit has no model of the bond pads, which carry only their pad pin
board_file = os.path.join(args.out, "mantis_board.v")
bondpad_file = os.path.join(args.out, "bondpad_70x70.v")
with open(bondpad_file, "w") as stream:
    stream.write("module bondpad_70x70 (inout pad);\nendmodule\n")

# The timing view as one cell on a board, with the chip's own port names
with open(board_file, "w") as stream:
    names = sorted({re.sub(r"\[\d+\]$", "", name) for name in ports})
    stream.write(f"module mantis_board ({', '.join(names)});\n")
    for name in names:
        bits = sorted(int(m) for m in re.findall(rf"^{re.escape(name)}\[(\d+)\]$", "\n".join(ports), re.M))
        direction = ports.get(name) or ports[f"{name}[{bits[0]}]"]
        width = f" [{bits[-1]}:{bits[0]}]" if bits else ""
        stream.write(f"  {direction}{width} {name};\n")
    stream.write(f"  {TOP} u_chip ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")

# One view a session, since all three name their cell alike
if "liberty" in checks:
    for corner in CORNERS:
        sessions[f"liberty_{corner}"] = (synthesis + ["checks/handoff_liberty.tcl"],
                                         {"CHECK_CORNER": corner, "READBACK_NETLISTS": f"{bondpad_file} {netlist}",
                                          "READBACK_LIB": need(os.path.join(handoff, f"{TOP}_{corner}.lib"))})
if "sdc" in checks:
    scratch = os.path.join(os.path.abspath(args.out), "sdc")
    os.makedirs(scratch, exist_ok=True)
    for mode in MODES:
        sessions[f"sdc_{mode}"] = (timer + ["-no_init", "-threads", "1", "-exit", "checks/handoff_sdc.tcl"],
                                   {"CHECK_CORNER": "typ", "READBACK_NETLIST": netlist, "READBACK_SCRATCH": scratch,
                                    "READBACK_SDC": need(os.path.join(handoff, f"{TOP}_{mode}.sdc"))})
if "arcs" in checks:
    for corner in CORNERS:
        common = {"CHECK_CORNER": corner, "READBACK_SDC": need(os.path.join(handoff, f"model/func_{corner}.sdc"))}
        sessions[f"flat_{corner}"] = (timer + ["-no_init", "-threads", "1", "-exit", "checks/handoff_ports.tcl"],
                                      {**common, "READBACK_VIEW": "flat", "READBACK_NETLIST": netlist,
                                       "READBACK_SPEF": need(os.path.join(handoff, f"{TOP}_{corner}.spef"))})
        sessions[f"view_{corner}"] = (timer + ["-no_init", "-threads", "1", "-exit", "checks/handoff_ports.tcl"],
                                      {**common, "READBACK_VIEW": "model", "READBACK_BOARD": board_file,
                                       "READBACK_LIB": need(os.path.join(handoff, f"{TOP}_{corner}.lib"))})

logs = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    futures = {name: pool.submit(run, name, *session) for name, session in sessions.items()}
    for name, future in futures.items():
        logs[name] = future.result()


def session_log(check, name):
    text, log = logs[name]
    if text is None:
        fail(check, f"session {name} did not finish, see {log}")
    return text


# ----------------------------------------------------------------------------
# Liberty beside the netlist
# ----------------------------------------------------------------------------

if "liberty" in checks:
    for corner in CORNERS:
        text = session_log("liberty", f"liberty_{corner}")
        if text is None:
            continue
        views = re.findall(r"^readback: liberty (\S+) pins (\d+) ports (\d+)$", text, re.M)
        for view, pins, count in views:
            print(f"liberty: {view} {pins} pins beside {count} netlist ports")
        if [view for view, pins, count in views] != [f"{TOP}_{corner}/{TOP}"]:
            fail("liberty", f"{corner}: views read {[view for view, pins, count in views]}")
        for line in re.findall(r"^readback: liberty \S+ (?:missing|extra|direction) .*$", text, re.M):
            fail("liberty", line[len("readback: liberty "):])

# ----------------------------------------------------------------------------
# SDC of each mode, read without a message
# ----------------------------------------------------------------------------

if "sdc" in checks:
    for mode in MODES:
        text = session_log("sdc", f"sdc_{mode}")
        if text is None:
            continue
        inside = re.search(r"^readback: sdc begin$(.*?)^readback: sdc end$", text, re.M | re.S)
        if inside is None:
            fail("sdc", f"{mode}: the SDC did not read to its end")
            continue
        said = [line for line in inside.group(1).splitlines() if line.strip()]
        clocks = re.search(r"^readback: clocks (.*)$", text, re.M).group(1)
        print(f"sdc: {mode} read with {len(said)} messages, clocks {clocks}")
        for line in said:
            fail("sdc", f"{mode}: {line}")

# ----------------------------------------------------------------------------
# Port arcs of the timing views against flat timing
# ----------------------------------------------------------------------------


def liberty_groups(path):
    """The Liberty file as nested groups: (kind, name, attributes, groups)."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!$\']+|[(){};:,]', text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, groups)
            word = token
            position += 1
            if tokens[position] == ":":
                attributes[word] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            values = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                groups.append(group(word, values[0] if values else ""))
            else:
                attributes[word] = values
                if tokens[position] == ";":
                    position += 1
        return (kind, name, attributes, groups)

    return group("root", "")


def view_arcs(path):
    """Each pin's arc values at no input transition, the first index of every table."""
    library = liberty_groups(path)[3][0]
    starts = {g[1]: float(g[2]["index_1"][0].split(",")[0]) for g in library[3] if g[0] == "lu_table_template"}
    cell = [g for g in library[3] if g[0] == "cell" and g[1] == TOP][0]
    pins = [g for g in cell[3] if g[0] == "pin"]
    for bus in (g for g in cell[3] if g[0] == "bus"):
        pins += [g for g in bus[3] if g[0] == "pin"]
    arcs = {}
    for pin in pins:
        for timing in (g for g in pin[3] if g[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            related = timing[2].get("related_pin", "")
            for table in timing[3]:
                if table[0] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    if table[1] != "scalar" and starts[table[1]] != 0.0:
                        sys.exit(f"handoff_readback: FAIL, table {table[1]} of {pin[1]} starts at {starts[table[1]]}")
                    early = "early" if "sdf_cond" in timing[2] else "late"
                    arcs[(pin[1], related, kind, table[0], early)] = float(table[2]["values"][0].split(",")[0])
    return arcs


def readback_lines(text, kind):
    found = {}
    for fields in re.findall(rf"^readback: {kind} (.*)$", text, re.M):
        fields = fields.split()
        found[tuple(fields[:3])] = fields[3:]
    return found


if "arcs" in checks:
    compared = {}
    bounded = {}
    worst = (0.0, "")

    def compare(corner, what, view_value, flat_value, scale):
        global worst
        error = abs(view_value - flat_value) / abs(scale)
        kind = what.split()[0]
        compared[kind] = compared.get(kind, 0) + 1
        if error > worst[0]:
            worst = (error, f"{corner} {what}")
        if error > TOLERANCE:
            fail("arcs", f"{corner} {what}: view {view_value:.5f} flat {flat_value:.5f} ({100 * error:.2f}%)")

    for corner in CORNERS:
        flat = session_log("arcs", f"flat_{corner}")
        view = session_log("arcs", f"view_{corner}")
        if flat is None or view is None:
            continue
        arcs = view_arcs(os.path.join(handoff, f"{TOP}_{corner}.lib"))

        # Clock to output at the board loads of the SDC, derated alike
        flat_out, view_out = readback_lines(flat, "output"), readback_lines(view, "output")
        for key in sorted(set(flat_out) | set(view_out)):
            a, b = flat_out.get(key, ["missing"]), view_out.get(key, ["missing"])
            if a[0] == "none" and b[0] == "none":
                continue
            if "missing" in (a[0], b[0]) or "none" in (a[0], b[0]) or a[1] != b[1]:
                fail("arcs", f"{corner} output {' '.join(key)}: flat {a} view {b}")
                continue
            compare(corner, f"clock-to-output {b[1]}->{key[0]} {key[1]} {key[2]}", float(b[0]), float(a[0]),
                    float(a[0]))

        # Setup and hold: the slack differs as the constraint does, so the
        # difference is taken against the view's constraint value. A flat
        # path under set_max_delay -ignore_clock_latency (resets, crossings)
        # has no counterpart, since every arc of the view holds the clock's
        # insertion delay; such inputs are listed, not compared.
        flat_in, view_in = readback_lines(flat, "input"), readback_lines(view, "input")
        for key in sorted(set(flat_in) | set(view_in)):
            a, b = flat_in.get(key, ["missing"]), view_in.get(key, ["missing"])
            if a[0] == "none" and b[0] == "none":
                continue
            if a[-1] == "path_delay":
                bounded.setdefault(key[0], set()).add(corner)
                continue
            if "missing" in (a[0], b[0]) or "none" in (a[0], b[0]) or a[1] != b[1]:
                fail("arcs", f"{corner} input {' '.join(key)}: flat {a} view {b}")
                continue
            name, delay, edge = key
            check = "setup_rising" if delay == "max" else "hold_rising"
            arc = arcs.get((name, b[1], check, f"{edge}_constraint", "late"))
            if arc is None:
                fail("arcs", f"{corner} input {name}: no {check} arc to {b[1]}")
                continue
            kind = "setup" if delay == "max" else "hold"
            compare(corner, f"{kind} {name}->{b[1]} {edge} ({arc:.5f} ns)", float(b[0]), float(a[0]), arc)

        # Insertion delay of each clock tree, without derates
        for (clock, edge, count), (latest, earliest) in readback_lines(flat, "latency").items():
            for kind, value in (("max_clock_tree_path", float(latest)), ("min_clock_tree_path", float(earliest))):
                arc = arcs.get((clock, "", kind, f"cell_{edge}", "late"))
                if arc is None:
                    fail("arcs", f"{corner} {clock}: no {kind} {edge} arc")
                    continue
                compare(corner, f"{kind} {clock} {edge} over {count} registers", arc, value, value)

    for name, corners in sorted(bounded.items()):
        print(f"arcs: not compared {name} at {', '.join(c for c in CORNERS if c in corners)}, "
              "bounded by set_max_delay -ignore_clock_latency in the flat timing")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(compared.items()))
    print(f"arcs: compared {summary}; worst {100 * worst[0]:.3f}% at {worst[1]}")
    if not compared:
        fail("arcs", "nothing compared")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

for check in checks:
    print(f"{check}: {'FAIL' if check in failures else 'PASS'}")
print(f"handoff_readback: {'FAIL' if failures else 'PASS'} ({', '.join(checks)})")
sys.exit(1 if failures else 0)
