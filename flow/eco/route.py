# ============================================================================
# route.py : first routing pass of the ECO, prepared as DEF
# ============================================================================
"""Run with openroad -python. The detailed router starts over on every
regular net, so each net that is not to be routed is held as a special net,
with a special copy of its wires as an obstacle. Two DEF files are written:
the design as it will be (every held net regular, with its own wires) and
the one that route_scratch.tcl routes."""

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from held_nets import block_strap_columns, def_patches, hold, strap_columns, under_strap, wire_shapes  # noqa: E402

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/common/stage.tcl")
block = design.getBlock()
stage_in = os.environ["STAGE_IN"]
stage_out = os.environ["STAGE_OUT"]
stem = os.path.splitext(stage_out)[0]

# ----------------------------------------------------------------------------
# Nets of the ECO
# ----------------------------------------------------------------------------
with open(os.path.splitext(stage_in)[0] + ".nets") as listing:
    touched = set(line.strip() for line in listing if line.strip())
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"route.py: no net {name}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
with open(stem + ".nets", "w") as listing:
    listing.write("\n".join(sorted(touched)) + "\n")

# ----------------------------------------------------------------------------
# Neighbours of the new cells
# ----------------------------------------------------------------------------
# Wires of other nets on the lower layers within 0.5 um of a new cell would
# leave its pins no access, so those nets are routed again with the ECO's
# nets. A margin of 2 um routed 630 nets more and left as many markers.
MARGIN = int(os.environ.get("ECO_NEIGHBOUR_MARGIN", "500"))
BUCKET = 5000
LOW_LAYERS = {"M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"}
# Cells with a rewired pin have their surroundings freed the same way,
# since a net leaves them anew there. The other cells on a touched net keep
# their neighbours' wires: the net's old wires reached their pins, and the
# track they took is free again once those wires are removed.
def listed(suffix):
    with open(os.path.splitext(stage_in)[0] + suffix) as listing:
        return set(line.split()[0] for line in listing if line.strip())


def bucketed(names, margin):
    boxes = {}
    for inst_name in sorted(names):
        box = block.findInst(inst_name).getBBox()
        area = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        for bx in range(area[0] // BUCKET, area[2] // BUCKET + 1):
            for by in range(area[1] // BUCKET, area[3] // BUCKET + 1):
                boxes.setdefault((bx, by), []).append(area)
    return boxes


def overlaps(boxes, x1, y1, x2, y2):
    for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
        for by in range(y1 // BUCKET, y2 // BUCKET + 1):
            for area in boxes.get((bx, by), ()):
                if x1 < area[2] and x2 > area[0] and y1 < area[3] and y2 > area[1]:
                    return True
    return False


near_reached = bucketed(listed(".cells") | listed(".rewired"), MARGIN)

# A held wire on M1 or M2 over a new cell lies on its pins or in their way,
# so its net is routed again even where the net would otherwise keep its
# wires (run release-1.1-3: 37 shorts with new cells).
CELL_LAYERS = {"M1", "V1", "M2"}
on_new_cell = bucketed(listed(".cells"), 0)


# The supply straps on M7 come down to every rail through a stack of vias,
# which leaves no vertical M3 track under them. A net that reaches a cell
# under a strap keeps the wires that release 1.0.1 found for it there.
columns = strap_columns(block)


# Nets on release 1.0.1's tightest paths keep their wires unless the ECO
# changes them (critical_nets.tcl).
with open(os.environ["ECO_KEEP_NETS"]) as listing:
    kept = set(line.strip() for line in listing if line.strip())
print(f"ECO: {len(kept)} nets of the tightest paths keep their wires unless touched")

neighbours = set()
net_shapes = {}
for net in block.getNets():
    if net.getName() in touched or net.isSpecial() or net.getWire() is None:
        continue
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    found = wire_shapes(net)
    net_shapes[net.getName()] = found
    # A port's net keeps its wires to the pin at the block's edge.
    keeps = net.getName() in kept or any(under_strap(iterm.getInst(), columns) for iterm in net.getITerms()) \
        or len(net.getBTerms()) > 0
    for entry in found:
        if entry[-1] not in LOW_LAYERS:
            continue
        x1, y1, x2, y2 = entry[-5:-1] if entry[0] == "via" else entry[2:6]
        if keeps and entry[-1] in CELL_LAYERS and overlaps(on_new_cell, x1, y1, x2, y2):
            neighbours.add(net.getName())
            break
        if not keeps and overlaps(near_reached, x1, y1, x2, y2):
            neighbours.add(net.getName())
            break
if os.environ.get("ECO_NEIGHBOUR_MODE") == "strip":
    fence = block.findGroup("strip").getRegion().getBoundaries()[0]
    for name, found in net_shapes.items():
        if name in neighbours:
            continue
        for entry in found:
            x1, y1, x2, y2 = entry[-5:-1] if entry[0] == "via" else entry[2:6]
            if x1 < fence.xMax() and x2 > fence.xMin():
                neighbours.add(name)
                break
for name in sorted(neighbours):
    odb.dbWire_destroy(block.findNet(name).getWire())
touched |= neighbours
with open(stem + ".neighbours", "w") as listing:
    listing.write("\n".join(sorted(neighbours)) + "\n")
print(f"ECO: {len(neighbours)} neighbouring nets over the new cells routed again")
if os.environ.get("ECO_COUNT_ONLY"):
    sys.exit(0)

# ----------------------------------------------------------------------------
# Every other routed net held
# ----------------------------------------------------------------------------
# The design as it will be, every held net with its own wires
design.evalTclString(f"write_def {stem}_base.def")

# Nets without wires are held too, and every held net drops the guides of
# release 1.0.1's global routing, which the router would otherwise read.
# ECO_HELD_END_EXTENSION lengthens the held wires' copies (held_nets.py);
# the flow leaves it at 0, since 20 nm left as many corner-spacing markers
# against held wires and three times the router's (run release-1.1-2).
patches = def_patches(f"{stem}_base.def")
held = hold(block, touched, net_shapes, int(os.environ.get("ECO_HELD_END_EXTENSION", "0")), patches)
print(f"ECO: {len(held)} nets held, {len(touched)} nets to route")

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The router runs on this in a session of its own, read from DEF: run in
# the session that made the special copies, it crashed on finishing. Only
# this copy has the blockages under the supply straps.
print(f"ECO: M3 blocked under {block_strap_columns(block, columns)} supply strap columns for routing")
design.evalTclString(f"write_def {stem}_scratch.def")
with open(stem + ".routed", "w") as listing:
    listing.write("\n".join(sorted(touched)) + "\n")
with open(stem + ".held", "w") as listing:
    listing.write("\n".join(net.getName() for net in held) + "\n")
print(f"ECO: {len(held)} nets held in {stem}_scratch.def")
