# ----------------------------------------------------------------------------
# eco_pair.py   Register pairs and compare netlists for the ECO
# ----------------------------------------------------------------------------
#
# python3 flow/eco_pair.py START.v NEW.v OUT_DIR LEF...

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Netlist, escaped, read_lef_outputs, register_base  # noqa: E402

start_path, new_path, out_dir = sys.argv[1:4]
lef_outputs = read_lef_outputs(sys.argv[4:])
start = Netlist(start_path, lef_outputs)
new = Netlist(new_path, lef_outputs)

# ----------------------------------------------------------------------------
# Registers paired by name
# ----------------------------------------------------------------------------

# Synthesis appends the kind of flop to each name, which an added enable or
# clear changes, so registers pair on the name before it.
def by_base(netlist):
    table = {}
    for name in netlist.registers():
        base = register_base(name)
        if base in table:
            raise SystemExit(f"eco pair: two registers named {base}")
        table[base] = name
    return table


start_registers = by_base(start)
new_registers = by_base(new)
pairs = {new_registers[base]: start_registers[base]
         for base in new_registers if base in start_registers}
added = sorted(new_registers[base] for base in new_registers if base not in start_registers)
removed = sorted(start_registers[base] for base in start_registers if base not in new_registers)

with open(os.path.join(out_dir, "pairs.txt"), "w") as table:
    for new_name in sorted(pairs):
        table.write(f"pair {{{new_name}}} {{{pairs[new_name]}}}\n")
    for name in added:
        table.write(f"added {{{name}}}\n")
    for name in removed:
        table.write(f"removed {{{name}}}\n")

# ----------------------------------------------------------------------------
# Compare netlists
# ----------------------------------------------------------------------------

# The checker pairs registers one to one, so each side gets a stand-in for
# every register that only the other has. Its data input is tied low, so
# that an added register always shows up as a changed point.
def stub(netlist, name, master, output, clock, reset):
    declare = "" if output in netlist.driver or output in netlist.loads else f"  wire {escaped(output)};\n"
    return (f"{declare}  {master} {escaped(name)} (\n"
            f"    .Q({escaped(output)}),\n"
            f"    .CLK({clock}),\n"
            f"    .D(1'b0),\n"
            f"    .RESET_B({reset})\n"
            f"  );\n")


def write_copy(source_path, target_path, renames, stubs):
    text = open(source_path).read()
    for old, replacement in renames.items():
        if text.count(escaped(old)) != 1:
            raise SystemExit(f"eco pair: {old} is not named exactly once in {source_path}")
        text = text.replace(escaped(old), escaped(replacement))
    end = text.rstrip().rfind("endmodule")
    with open(target_path, "w") as copy:
        copy.write(text[:end] + "".join(stubs) + text[end:])


def stubs_for(target, source, names):
    lines = []
    for name in names:
        master, pins = source.cells[name]
        lines.append(stub(target, name, master, pins["Q"], "core_clk", "rst_n"))
    return lines


os.makedirs(os.path.join(out_dir, "in"), exist_ok=True)
write_copy(start_path, os.path.join(out_dir, "in", "start.v"), {}, stubs_for(start, new, added))
renames = {new_name: start_name for new_name, start_name in pairs.items() if new_name != start_name}
write_copy(new_path, os.path.join(out_dir, "in", "new.v"), renames, stubs_for(new, start, removed))

print(f"eco pair: {len(pairs)} registers paired ({len(renames)} renamed), "
      f"{len(added)} added, {len(removed)} removed")
