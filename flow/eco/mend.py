# ============================================================================
# mend.py : later routing passes around the markers of the pass before
# ============================================================================
"""Run with openroad -python. Every net that a marker of the pass before
names is routed again, and with ECO_MEND_MARGIN every other net with wires
on M1 to M5 that near a marker, except a net of release 1.0.1's tightest
paths or one that reaches a cell under a supply strap. Every other net
keeps its wires and is held as in route.py, and the same DEF files are
written for route_scratch.tcl. A held net that a marker names is routed
again as a regular net, so the router then judges every rule between it
and its neighbour."""

import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from held_nets import def_patches, hold, strap_columns, under_strap, wire_shapes  # noqa: E402

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/common/stage.tcl")
block = design.getBlock()
stage_in = os.environ["STAGE_IN"]
stage_out = os.environ["STAGE_OUT"]
stem_in = os.path.splitext(stage_in)[0]
stem = os.path.splitext(stage_out)[0]
dbu = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Markers of the pass before: the router checker's over the strip, less
# release 1.0.1's own (check_pass.tcl, new_markers.py)
# ----------------------------------------------------------------------------
MARKER = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")
markers = []
named = set()
with open(stem_in + "_new.rpt") as report:
    for entry in report.read().split("violation type: ")[1:]:
        match = MARKER.search(entry)
        if match is None:
            sys.exit(f"mend.py: unread marker in {stem_in}_drc.rpt: {entry[:80]}")
        markers.append(tuple(int(round(float(value) * dbu)) for value in match.groups()[:4]))
        named |= set(re.findall(r"net:(\S+)", entry))
print(f"ECO: {len(markers)} new markers of the pass before")
if not markers:
    sys.exit(f"mend.py: the pass before left no new marker, so {stage_in} is the routed block")

with open(stem_in + ".nets") as listing:
    routed = set(line.strip() for line in listing if line.strip())
with open(stem_in + ".neighbours") as listing:
    routed |= set(line.strip() for line in listing if line.strip())

# The flow routes only the named nets. A margin of 2 um would have routed
# 4,100 nets after the first pass of release-1.1-2.
MARGIN = int(os.environ.get("ECO_MEND_MARGIN", "0"))
LOW_LAYERS = {"M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"}
areas = [(x1 - MARGIN, y1 - MARGIN, x2 + MARGIN, y2 + MARGIN) for x1, y1, x2, y2 in markers]


def near_marker(x1, y1, x2, y2):
    return any(x1 < a[2] and x2 > a[0] and y1 < a[3] and y2 > a[1] for a in areas)


# ----------------------------------------------------------------------------
# Nets to route: the nets near a marker, routed before or held
# ----------------------------------------------------------------------------
# Nets on release 1.0.1's tightest paths are routed again only where a
# marker names them (critical_nets.tcl).
with open(os.environ["ECO_KEEP_NETS"]) as listing:
    kept = set(line.strip() for line in listing if line.strip())

# As in route.py, a net that reaches a cell under a supply strap keeps its
# wires unless a marker names it.
columns = strap_columns(block)

again = set()
net_shapes = {}
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    if net.getWire() is None:
        if net.getName() in named:
            again.add(net.getName())
        continue
    found = wire_shapes(net)
    net_shapes[net.getName()] = found
    if net.getName() in named:
        again.add(net.getName())
        continue
    if net.getName() in kept or any(under_strap(iterm.getInst(), columns) for iterm in net.getITerms()):
        continue
    for entry in found:
        if entry[-1] not in LOW_LAYERS:
            continue
        x1, y1, x2, y2 = entry[-5:-1] if entry[0] == "via" else entry[2:6]
        if near_marker(x1, y1, x2, y2):
            again.add(net.getName())
            break
for name in sorted(again):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
with open(stem + ".nets", "w") as listing:
    listing.write("\n".join(sorted(again)) + "\n")
with open(stem + ".neighbours", "w") as listing:
    listing.write("\n".join(sorted((again - routed))) + "\n")
print(f"ECO: {len(again)} nets routed again, {len(again - routed)} of them held in the pass before")

# ----------------------------------------------------------------------------
# Every other net held
# ----------------------------------------------------------------------------
# The design as it will be, every held net with its own wires
design.evalTclString(f"write_def {stem}_base.def")

held = hold(block, again, net_shapes, patches=def_patches(f"{stem}_base.def"))
print(f"ECO: {len(held)} nets held")

# The router runs on this in a session of its own, read from DEF: run in
# the session that made the special copies, it crashed on finishing. M3 is
# not blocked under the supply straps here, unlike in the first pass: every
# short that the first pass of run release-1.1-3 left reached a pin under a
# strap, whose only way in was a vertical M3 stub between the straps' vias.
design.evalTclString(f"write_def {stem}_scratch.def")
with open(stem + ".routed", "w") as listing:
    listing.write("\n".join(sorted(again)) + "\n")
with open(stem + ".held", "w") as listing:
    listing.write("\n".join(net.getName() for net in held) + "\n")
print(f"ECO: {len(held)} nets held in {stem}_scratch.def")
