# ----------------------------------------------------------------------------
# eco_netlist.py   Flat gate netlist reader for the functional ECO
# ----------------------------------------------------------------------------

import re

# ----------------------------------------------------------------------------
# Pin directions from LEF
# ----------------------------------------------------------------------------


def read_lef_outputs(paths):
    """Output pins of every macro in the LEF files, by master name."""
    outputs = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    if words[1] in ("OUTPUT", "INOUT"):
                        outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)


def plain(name):
    """Verilog identifier without its escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    """Verilog identifier, escaped where it needs to be."""
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


SYNTH_GATE = re.compile(r"_\d+_")
SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|dllr|dlh|dll|slgcp|lgcp|sdf|df)")


class Netlist:
    """One flat module: cells with their pin nets, nets with driver and loads."""

    def __init__(self, path, lef_outputs):
        text = open(path).read()
        header = re.search(r"^module\s+(\w+)", text, re.M)
        self.top = header.group(1)
        self.ports = {}
        for direction, width, name in PORT.findall(text):
            if width:
                high, low = (int(value) for value in width.strip()[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.text = text
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), plain(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "inout", "wire"):
                continue
            if master not in lef_outputs:
                raise SystemExit(f"eco netlist: {path}: no LEF view of {master} ({name})")
            pins = {}
            for pin, expression in PIN.findall(body):
                expression = expression.strip()
                if expression.startswith("{"):
                    bits = [plain(item) for item in expression[1:-1].split(",")]
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                elif expression:
                    pins[pin] = plain(expression)
            self.cells[name] = (master, pins)
            outputs = lef_outputs[master]
            for pin, net in pins.items():
                if re.fullmatch(r"1'b[01]", net):
                    raise SystemExit(f"eco netlist: {path}: constant on {name}/{pin}")
                if pin in outputs:
                    if net in self.driver:
                        raise SystemExit(f"eco netlist: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        del self.text

    def is_register(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) and "$_" in name

    def is_gate(self, name):
        """A cell that synthesis made and named, which an ECO copies."""
        master = self.cells[name][0]
        return bool(SYNTH_GATE.fullmatch(name)) and not SEQUENTIAL.match(master)

    def registers(self):
        return [name for name in self.cells if self.is_register(name)]


def register_base(name):
    """Register name without the cell suffix that synthesis appends."""
    return name.split("$_", 1)[0]
