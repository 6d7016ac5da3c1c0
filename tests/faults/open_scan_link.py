# ============================================================================
# open_scan_link.py : scan link from tile 4 into tile 3 left open
# ============================================================================
# Build step of a deliberate test bug. It edits build/top/final.v of the copy
# that the fault is planted in, so every path here stays relative. Bit 1 of
# u_tile_3's scan_in, which tile 4 drives on chain 1, is moved to a new
# undriven wire.

import re
import sys

NETLIST = "build/top/final.v"
INSTANCE = "u_tile_3"
BIT = 1
OPEN_NET = "scan_link_open"

text = open(NETLIST).read()

instance = re.search(r"\brx_timing_tile\s+" + INSTANCE + r"\s*\(", text)
if not instance:
    sys.exit(f"open_scan_link: no instance {INSTANCE} in {NETLIST}")

port = re.compile(r"\.scan_in\s*\(").search(text, instance.end())
end = text.find(";", instance.end())
if not port or port.start() > end:
    sys.exit(f"open_scan_link: {INSTANCE} has no scan_in connection")

# Connection up to its closing parenthesis
depth = 1
position = port.end()
while depth:
    depth += {"(": 1, ")": -1}.get(text[position], 0)
    position += 1
connection = text[port.end():position - 1].strip()

if not (connection.startswith("{") and connection.endswith("}")):
    sys.exit(f"open_scan_link: scan_in of {INSTANCE} is not a concatenation: {connection}")
bits = [name.strip() for name in connection[1:-1].split(",")]
index = len(bits) - 1 - BIT
print(f"open_scan_link: {INSTANCE}/scan_in[{BIT}] was on {bits[index]}, now on {OPEN_NET}")
bits[index] = OPEN_NET
new_connection = "{" + ",\n    ".join(name + " " if name.startswith("\\") else name for name in bits) + "}"
text = text[:port.end()] + new_connection + text[position - 1:]

# Declaration ahead of the first wire of the top module
module = re.search(r"\bmodule\s+rx_timing\s*\(", text)
first_wire = re.compile(r"^\s*wire\b", re.M).search(text, module.end()) if module else None
if not first_wire:
    sys.exit(f"open_scan_link: no wire declarations in module rx_timing of {NETLIST}")
text = text[:first_wire.start()] + f"\n wire {OPEN_NET};" + text[first_wire.start():]

open(NETLIST, "w").write(text)
