#!/usr/bin/env python3
# ============================================================================
# splice.py : routed nets of the scratch DEF into the base DEF
# ============================================================================
"""Every net listed as routed takes its NETS entry from the scratch session's
routed DEF; every other entry of the base DEF, held nets with their own
wires included, is kept as it is."""

import sys

base_def, routed_def, routed_list, out_def = sys.argv[1:5]


def nets_section(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def entries(section):
    found = {}
    order = []
    for chunk in section.split("\n    - ")[1:]:
        name = chunk.split()[0]
        body = "    - " + chunk.rstrip()
        if body.endswith("END NETS"):
            body = body[: -len("END NETS")].rstrip()
        found[name] = body
        order.append(name)
    return found, order


base = open(base_def).read()
routed = open(routed_def).read()
with open(routed_list) as listing:
    names = [line.strip() for line in listing if line.strip()]

base_start, base_end = nets_section(base)
routed_start, routed_end = nets_section(routed)
base_entries, base_order = entries(base[base_start:base_end])
routed_entries, _ = entries(routed[routed_start:routed_end])

wanted = set(names) | set(name.replace("\\", "") for name in names)
replaced = 0
for def_name in base_order:
    if def_name in wanted or def_name.replace("\\", "") in wanted:
        if def_name not in routed_entries:
            sys.exit(f"splice.py: {def_name} is not in {routed_def}")
        base_entries[def_name] = routed_entries[def_name]
        replaced += 1
if replaced != len(names):
    sys.exit(f"splice.py: {replaced} of {len(names)} routed nets found in {base_def}")

header = base[base_start:base_end].split("\n    - ")[0]
section = header + "\n" + "\n".join(base_entries[name] for name in base_order)
with open(out_def, "w") as out:
    out.write(base[:base_start] + section + base[base_end:])
print(f"ECO: {replaced} routed nets spliced into {out_def}")
