# ----------------------------------------------------------------------------
# eco_reference.py   New netlist without its scan outputs
# ----------------------------------------------------------------------------
#
# python3 flow/eco_reference.py NEW.v OUT.v
#
# The layout's netlist for the equivalence check has its scan outputs and
# their pads taken off, since the chains differ by design; the reference
# loses them the same way.

import re
import sys

text = open(sys.argv[1]).read()

header = re.search(r"^module\s+\w+\((.*?)\);", text, re.M | re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("eco reference: no port scan_out")
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]

text, declarations = re.subn(r"^\s*output\s+\[\d+:\d+\]\s+scan_out\s*;\n", "", text, flags=re.M)
text, pads = re.subn(r"^\s+sg13g2_IOPad\w+\s+\\u_pad_scan_out_\d+\.u_pad\s+\(\s*\.pad\(scan_out\[\d+\]\),\s*"
                     r"\.c2p\([^)]*\)\s*\);\n", "", text, flags=re.M)
if declarations != 1 or pads != 6 or "scan_out" in text:
    sys.exit(f"eco reference: took {declarations} declarations and {pads} pads of scan_out, "
             "and it is still named")

open(sys.argv[2], "w").write(text)
