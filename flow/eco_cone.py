# ----------------------------------------------------------------------------
# eco_cone.py   Fan-in cones of the changed points as a patch
# ----------------------------------------------------------------------------
#
# python3 flow/eco_cone.py NEW.v START_LAYOUT.v pairs.txt points.txt patch.txt LEF...
#
# Each patch line is a Tcl list:
#   flop    NAME MASTER                 register that the start lacks
#   clock   NAME INST PIN               where its clock comes from, through buffers
#   reset   NAME INST PIN               the same for its clear
#   reclock NAME INST PIN               start register that moves to this clock
#   cell    NAME MASTER SOURCE {PIN SPEC}..  copied gate
#   connect INST PIN SPEC               register data or block pin onto a cone
# A SPEC is {eco NET}, {inst INST PIN} (a start cell), {new INST PIN} or
# {port NAME}.

import itertools
import os
import random
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Netlist, read_lef_outputs  # noqa: E402

new_path, start_path, pairs_path, points_path, patch_path = sys.argv[1:6]
lef_outputs = read_lef_outputs(sys.argv[6:])
new = Netlist(new_path, lef_outputs)

# The start is the netlist of the routed database, whose repair buffers,
# inverter pairs and resized gates are what the patch connects to
start = Netlist(start_path, lef_outputs)

# ----------------------------------------------------------------------------
# Register names and points
# ----------------------------------------------------------------------------

start_name = {}
added = set()
for line in open(pairs_path):
    kind, *names = re.findall(r"\{([^}]*)\}|(\w+)", line.strip())
    kind = kind[1]
    names = [name[0] for name in names]
    if kind == "pair":
        start_name[names[0]] = names[1]
    elif kind == "added":
        added.add(names[0])
    elif kind == "removed":
        sys.exit(f"eco cone: register {names[0]} is gone from the new netlist; removing a "
                 "register needs its scan chain closed, which this stage does not do")
new_name = {start: name for name, start in start_name.items()}

# Each target is (instance in the start or a new flop, pin, net in the new netlist)
targets = []
reclocked = []
for point in (line.strip() for line in open(points_path)):
    if not point:
        continue
    match = re.fullmatch(r"(.+):(data|clock|clear)", point)
    if match and match.group(1) in new.cells and new.cells[match.group(1)][0].startswith("sg13g2_slgcp"):
        # A clock gate's data is its enable
        if match.group(2) != "data":
            sys.exit(f"eco cone: the {match.group(2)} of clock gate {match.group(1)} changed")
        gate = match.group(1)
        targets.append((gate, "GATE", new.cells[gate][1]["GATE"]))
        continue
    if match:
        register, kind = match.groups()
        if register in added:
            continue
        if register not in new_name:
            sys.exit(f"eco cone: point {point} names no register of the new netlist")
        cell = new_name[register]
        if kind == "clock":
            reclocked.append((register, new.cells[cell][1]["CLK"]))
            continue
        if kind != "data":
            sys.exit(f"eco cone: the {kind} of {register} changed, which this stage does not patch")
        targets.append((register, "D", new.cells[cell][1]["D"]))
        continue
    parts = point.split(".")
    for cut in range(len(parts) - 1, 0, -1):
        instance, pin = ".".join(parts[:cut]), ".".join(parts[cut:])
        if instance in new.cells and pin in new.cells[instance][1]:
            break
    else:
        sys.exit(f"eco cone: point {point} is no register and no block pin of the new netlist")
    if new.is_register(instance) or new.is_gate(instance):
        sys.exit(f"eco cone: point {point} lies on a register or gate, not on a block")
    targets.append((instance, pin, new.cells[instance][1][pin]))

# Added registers take their whole data cone
for register in sorted(added):
    targets.append((register, "D", new.cells[register][1]["D"]))

# Registers whose logic is unchanged but which are copied all the same, so
# that the layout takes the new netlist's structure of their cones. Their
# data nets are never matched to the start; the nets below them may be.
restructured = []
if os.environ.get("ECO_RESTRUCTURE"):
    for line in open(os.environ["ECO_RESTRUCTURE"]):
        name = line.split("#", 1)[0].strip()
        if not name:
            continue
        cells = [cell for cell in new.cells if new.is_register(cell) and cell.split("$_", 1)[0] == name]
        if len(cells) != 1 or cells[0] not in start_name:
            sys.exit(f"eco cone: {name} in {os.environ['ECO_RESTRUCTURE']} is no register of both netlists")
        if any(target[2] == new.cells[cells[0]][1]["D"] for target in targets):
            sys.exit(f"eco cone: {name} is a changed point already")
        targets.append((start_name[cells[0]], "D", new.cells[cells[0]][1]["D"]))
        restructured.append(new.cells[cells[0]][1]["D"])

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

eco_net = {}
copied = {}
cell_lines = []


def cut_spec(net):
    """Start net of a cone leaf, or None when synthesis gates drive it."""
    cell, pin = new.driver[net]
    if cell is None:
        return ["port", net]
    if new.is_gate(cell):
        return None
    if cell in added:
        return ["new", cell, pin]
    if new.is_register(cell):
        return ["inst", start_name[cell], pin]
    return ["inst", cell, pin]


# ----------------------------------------------------------------------------
# Gates of the start that compute the same
# ----------------------------------------------------------------------------

# A net of the start layout that computes the same function of the cut
# points (register outputs, ports, macro and pad outputs and the cells that
# the RTL instantiates, which both netlists share by name) serves in place
# of a copy. Functions are compared by simulation on random values of the
# cut points. Repair moved functions between a gate's pins and its inverter
# pairs, so the layout's own netlist is simulated, not synthesis's. Outputs
# that are nearly constant on the random values are never matched, and the
# patched layout is proved equal to the new netlist after routing, so that a
# false match fails the stage.
PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
MARGIN = 64


def read_functions(path):
    """Output functions of the combinational cells of a Liberty file."""
    functions = {}
    cell = pin = None
    with open(path) as liberty:
        for line in liberty:
            words = line.strip()
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", words)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", words)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', words)
            if match and cell and pin:
                text = match.group(1)
                if re.search(r"\b(IQN?|int_\w+)\b", text):
                    continue
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


functions = read_functions(os.environ["ECO_LIBERTY"])


def kind_of(master):
    return re.sub(r"_\d+$", "", master)


def cut_value(key, salt):
    generator = random.Random(repr((salt, key)))
    return generator.getrandbits(PATTERNS)


def evaluated(netlist, cell):
    """A gate that simulation looks through; any other cell is a cut point."""
    if netlist is new:
        return new.is_gate(cell)
    master = netlist.cells[cell][0]
    if master not in functions:
        return False
    return not (cell in new.cells and not new.is_gate(cell))


def net_value(netlist, net, memo, cut_name, salt=0):
    """Values of a net over the random patterns, from its cut points."""
    stack = [net]
    while stack:
        top = stack[-1]
        if top in memo:
            stack.pop()
            continue
        if top not in netlist.driver:
            sys.exit(f"eco cone: net {top} has no driver")
        cell, pin = netlist.driver[top]
        if cell is None:
            memo[top] = cut_value(("port", top), salt)
            stack.pop()
            continue
        master, pins = netlist.cells[cell]
        if not evaluated(netlist, cell):
            memo[top] = cut_value(("cut", cut_name(cell), pin), salt)
            stack.pop()
            continue
        if master not in functions or pin not in functions[master]:
            sys.exit(f"eco cone: no function for {master}/{pin}")
        inputs = [(name, value) for name, value in pins.items() if name not in lef_outputs[master]]
        waiting = [value for _, value in inputs if value not in memo]
        if waiting:
            stack.extend(waiting)
            continue
        scope = {name: memo[value] for name, value in inputs}
        memo[top] = eval(functions[master][pin], {}, scope) & MASK
        stack.pop()
    return memo[net]


def matchable(value):
    ones = bin(value).count("1")
    return MARGIN <= ones <= PATTERNS - MARGIN


start_memo = {}
start_net_of_value = {}
for net, (cell, pin) in start.driver.items():
    if cell is None or not evaluated(start, cell) or net.startswith("clknet"):
        continue
    value = net_value(start, net, start_memo, lambda name: name)
    if matchable(value):
        start_net_of_value.setdefault(value, (cell, pin))

new_memo = {}
reused = set()


# Random values only propose a match. Each one is then proved: a miter of
# the two cones, cut at the shared cut points, goes to ABC, and only a match
# that it finds UNSATISFIABLE is used.
truth_tables = {}


def truth_table(master, pin, inputs):
    key = (master, pin, tuple(inputs))
    if key not in truth_tables:
        rows = []
        for bits in itertools.product((0, 1), repeat=len(inputs)):
            if eval(functions[master][pin], {}, dict(zip(inputs, bits))) & 1:
                rows.append("".join(str(bit) for bit in bits) + " 1")
        truth_tables[key] = rows
    return truth_tables[key]


def cone_blif(netlist, net, cut_name, prefix, lines, inputs):
    """Gates behind a net as BLIF, with its cut points as shared inputs."""
    names = {}
    stack = [net]
    while stack:
        top = stack.pop()
        if top in names:
            continue
        cell, pin = netlist.driver[top]
        if cell is None:
            names[top] = "port_" + re.sub(r"\W", "_", top)
            inputs.add(names[top])
            continue
        master, pins = netlist.cells[cell]
        if not evaluated(netlist, cell):
            key = repr(("cut", cut_name(cell), pin))
            names[top] = "cut_" + str(cut_ids.setdefault(key, len(cut_ids)))
            inputs.add(names[top])
            continue
        names[top] = f"{prefix}{len(names)}"
        for input_pin, input_net in pins.items():
            if input_pin not in lef_outputs[master]:
                stack.append(input_net)
    for top, name in names.items():
        cell, pin = netlist.driver[top]
        if cell is None or not evaluated(netlist, cell):
            continue
        master, pins = netlist.cells[cell]
        input_pins = sorted(input_pin for input_pin in pins if input_pin not in lef_outputs[master])
        rows = truth_table(master, pin, input_pins)
        lines.append(".names " + " ".join(names[pins[input_pin]] for input_pin in input_pins) + " " + name)
        lines.extend(rows)
    return names[net]


cut_ids = {}
proved = {}
refused = set()


def prove_equal(new_net, start_net):
    lines = []
    inputs = set()
    left = cone_blif(new, new_net, new_cut_name, "n", lines, inputs)
    right = cone_blif(start, start_net, lambda name: name, "s", lines, inputs)
    text = [".model miter", ".inputs " + " ".join(sorted(inputs)) if inputs else ".inputs", ".outputs differ"]
    text += lines
    text += [f".names {left} {right} differ", "10 1", "01 1", ".end", ""]
    with tempfile.NamedTemporaryFile("w", suffix=".blif", delete=False) as miter:
        miter.write("\n".join(text))
    try:
        result = subprocess.run(["yosys-abc", "-c", f"read_blif {miter.name}; strash; iprove"],
                                capture_output=True, text=True, timeout=120)
    finally:
        os.unlink(miter.name)
    return "UNSATISFIABLE" in result.stdout


banned = set(restructured)


def start_match(net):
    """Start net with the function of a gate net of the new netlist, proved."""
    if net in banned or net not in new.driver or not new.is_gate(new.driver[net][0]):
        return None
    if net not in proved:
        value = net_value(new, net, new_memo, new_cut_name)
        match = start_net_of_value.get(value)
        if match and not prove_equal(net, start.cells[match[0]][1][match[1]]):
            refused.add(net)
            match = None
        proved[net] = match
    return proved[net]


def new_cut_name(cell):
    return start_name.get(cell, cell)


def spec(net):
    if net in eco_net:
        return ["eco", eco_net[net]]
    match = start_match(net)
    if match:
        reused.add(net)
        return ["inst", *match]
    if net not in new.driver:
        sys.exit(f"eco cone: net {net} has no driver in the new netlist")
    return cut_spec(net)


visiting = set()


def copy_cone(net):
    """Copies every synthesis gate behind a net, leaves first."""
    if net in eco_net or cut_spec(net) is not None:
        return
    if start_match(net):
        return
    if net in visiting:
        sys.exit(f"eco cone: a loop of gates runs through net {net}")
    visiting.add(net)
    cell = new.driver[net][0]
    master, pins = new.cells[cell]
    for pin, input_net in sorted(pins.items()):
        if pin not in lef_outputs[master]:
            copy_cone(input_net)
    visiting.discard(net)

    name = f"eco_cell_{len(copied)}"
    copied[cell] = name
    for pin, pin_net in pins.items():
        if pin in lef_outputs[master]:
            eco_net[pin_net] = f"eco_net_{len(eco_net)}"
    connections = [[pin, spec(pin_net)] for pin, pin_net in sorted(pins.items())]
    cell_lines.append(["cell", name, master, cell] + connections)


# A second draw of random values checks every target of the patch. A start
# net whose match fails there is barred, and the cones are copied again.
def spec_value(item, memo, salt):
    kind = item[0]
    if kind == "eco":
        return memo[("eco", item[1])]
    if kind == "port":
        return cut_value(("port", item[1]), salt)
    if kind == "new":
        return cut_value(("cut", item[1], item[2]), salt)
    cell, pin = item[1], item[2]
    if cell in start.cells and evaluated(start, cell):
        return net_value(start, start.cells[cell][1][pin], check_start_memo, lambda name: name, salt)
    return cut_value(("cut", cell, pin), salt)


def patch_values(salt):
    memo = {}
    for line in cell_lines:
        _, name, master, _, *connections = line
        scope = {}
        outputs = []
        for pin, item in connections:
            if pin in lef_outputs[master]:
                outputs.append((pin, item))
            else:
                scope[pin] = spec_value(item, memo, salt)
        for pin, item in outputs:
            memo[tuple(item)] = eval(functions[master][pin], {}, scope) & MASK
    return memo


CHECK_SALT = 1
check_start_memo = {}
check_new_memo = {}
sys.setrecursionlimit(50000)
for round_number in range(1, 6):
    eco_net.clear()
    copied.clear()
    cell_lines.clear()
    reused.clear()
    for instance, pin, net in targets:
        copy_cone(net)
    values = patch_values(CHECK_SALT)
    failed = [net for _, _, net in targets
              if spec_value(spec(net), values, CHECK_SALT)
              != net_value(new, net, check_new_memo, new_cut_name, CHECK_SALT)]
    false_matches = [net for net in reused
                     if net_value(new, net, check_new_memo, new_cut_name, CHECK_SALT)
                     != spec_value(spec(net), values, CHECK_SALT)]
    print(f"eco cone: round {round_number}, {len(failed)} targets differ on new values, "
          f"{len(false_matches)} start nets matched falsely")
    if not failed and not false_matches:
        break
    banned.update(false_matches)
else:
    sys.exit("eco cone: the patch still differs from the new netlist after five rounds")

# ----------------------------------------------------------------------------
# Isolation of the start nets that restructured cones read
# ----------------------------------------------------------------------------

# A restructured cone computes what the start already computes, so it reads
# start nets that lie on the start's own paths. Each such net feeds the
# copies through one buffer, which the patch places at the net's driver:
# the start net takes one input pin more, and the buffer drives the wires
# to the copies (run eco-6 loaded start nets of the inner search by up to
# 180 fF without it).
ISOLATION_MASTER = "sg13g2_buf_2"
line_of_net = {}
for line in cell_lines:
    _, name, master, _, *connections = line
    for pin, item in connections:
        if pin in lef_outputs[master]:
            line_of_net[item[1]] = line

restructured_lines = []
seen = set()
stack = [spec(net) for net in restructured]
while stack:
    item = stack.pop()
    if item[0] != "eco" or item[1] in seen:
        continue
    seen.add(item[1])
    line = line_of_net[item[1]]
    restructured_lines.append(line)
    _, name, master, _, *connections = line
    stack.extend(item for pin, item in connections if pin not in lef_outputs[master])

isolation = {}
for line in restructured_lines:
    _, name, master, _, *connections = line
    for index, (pin, item) in enumerate(connections):
        if pin in lef_outputs[master] or item[0] != "inst":
            continue
        key = (item[1], item[2])
        if key not in isolation:
            isolation[key] = [f"eco_isolation_{len(isolation)}", f"eco_isolation_net_{len(isolation)}"]
        line[4 + index] = [pin, ["eco", isolation[key][1]]]
isolation_lines = [["cell", cell, ISOLATION_MASTER, "isolation", ["A", ["inst", *key]], ["X", ["eco", net]]]
                   for key, (cell, net) in isolation.items()]
cell_lines[0:0] = isolation_lines
if ISOLATION_MASTER not in functions or "X" not in functions[ISOLATION_MASTER]:
    sys.exit(f"eco cone: the Liberty file has no function of {ISOLATION_MASTER}")
values = patch_values(CHECK_SALT)
failed = [net for _, _, net in targets
          if spec_value(spec(net), values, CHECK_SALT) != net_value(new, net, check_new_memo, new_cut_name, CHECK_SALT)]
if failed:
    sys.exit(f"eco cone: {len(failed)} targets differ after isolation, the first {failed[0]}")

# ----------------------------------------------------------------------------
# Clock and clear of added registers
# ----------------------------------------------------------------------------

def source_through_buffers(net, what):
    while True:
        cell, pin = new.driver[net]
        if cell is None:
            return ["port", net]
        master, pins = new.cells[cell]
        if new.is_gate(cell) and master.startswith("sg13g2_buf_"):
            net = pins["A"]
            continue
        if new.is_gate(cell):
            sys.exit(f"eco cone: the {what} of a register passes {master} {cell}")
        return ["inst", start_name.get(cell, cell), pin]


def tcl(item):
    if isinstance(item, list):
        return "{" + " ".join(tcl(part) for part in item) + "}"
    return "{" + item + "}"


with open(patch_path, "w") as patch:
    for register in sorted(added):
        master, pins = new.cells[register]
        patch.write(f"flop {tcl(register)} {master}\n")
        clock = source_through_buffers(pins["CLK"], "clock")
        reset = source_through_buffers(pins["RESET_B"], "clear")
        patch.write(f"clock {tcl(register)} {' '.join(tcl(part) for part in clock[1:])}\n")
        patch.write(f"reset {tcl(register)} {' '.join(tcl(part) for part in reset[1:])}\n")
    for register, net in reclocked:
        clock = source_through_buffers(net, "clock")
        patch.write(f"reclock {tcl(register)} {' '.join(tcl(part) for part in clock[1:])}\n")
    for line in cell_lines:
        patch.write(" ".join(tcl(part) for part in line) + "\n")
    for instance, pin, net in targets:
        patch.write(f"connect {tcl(instance)} {tcl(pin)} {tcl(spec(net))}\n")

print(f"eco cone: {len(targets)} targets, {len(copied)} gates and {len(eco_net)} nets copied, "
      f"{len(reused)} start nets reused, {len(refused)} matches refused by the proof, {len(added)} registers added, "
      f"{len(restructured)} restructured with {len(restructured_lines)} gates and {len(isolation)} isolation buffers, "
      f"{len(reclocked)} moved to another clock")
