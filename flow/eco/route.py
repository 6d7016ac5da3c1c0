# ============================================================================
# route.py : routing of the ECO's nets alone, every other wire held
# ============================================================================
"""Run with openroad -python. The detailed router starts over on every
regular net, so each net that the ECO did not touch is held as a special
net, with a special copy of its wires as an obstacle, while the ECO's nets
are routed. Afterwards the copies are removed and the nets made regular
again, so their own wires are the ones of release 1.0.1."""

import os
import sys

import odb
from openroad import Design, Tech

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
# Wires of other nets on the lower layers over a new cell would leave its
# pins no access, so those nets are routed again with the ECO's nets.
MARGIN = int(os.environ.get("ECO_NEIGHBOUR_MARGIN", "2000"))
BUCKET = 5000
LOW_LAYERS = {"M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"}
# Cells whose pins the ECO's nets reach, new or not, have their
# surroundings freed the same way, since those nets leave them anew.
boxes = {}
reached = set()
for name in touched:
    for iterm in block.findNet(name).getITerms():
        if not iterm.getInst().getMaster().isBlock():
            reached.add(iterm.getInst().getName())
with open(os.path.splitext(stage_in)[0] + ".cells") as listing:
    reached |= set(line.split()[0] for line in listing if line.strip())
for inst_name in sorted(reached):
        inst = block.findInst(inst_name)
        box = inst.getBBox()
        area = (box.xMin() - MARGIN, box.yMin() - MARGIN, box.xMax() + MARGIN, box.yMax() + MARGIN)
        for bx in range(area[0] // BUCKET, area[2] // BUCKET + 1):
            for by in range(area[1] // BUCKET, area[3] // BUCKET + 1):
                boxes.setdefault((bx, by), []).append(area)


def over_new_cell(x1, y1, x2, y2):
    for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
        for by in range(y1 // BUCKET, y2 // BUCKET + 1):
            for area in boxes.get((bx, by), ()):
                if x1 < area[2] and x2 > area[0] and y1 < area[3] and y2 > area[1]:
                    return True
    return False


def wire_shapes(net):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                x, y = shape.getViaXY()
                found.append(("via", via, x, y, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                              via.getBottomLayer().getName()))
            else:
                found.append(("rect", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                              shape.getTechLayer().getName()))
    return found


# The supply straps on M7 come down to every rail through a stack of vias,
# which leaves no vertical M3 track under them. A net that reaches a cell
# under a strap keeps the wires that release 1.0.1 found for it there.
columns = []
fence = block.findGroup("strip").getRegion().getBoundaries()[0]
for supply in ("VDD", "VSS"):
    for swire in block.findNet(supply).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M7":
                continue
            if box.xMax() < fence.xMin() or box.xMin() > fence.xMax():
                continue
            columns.append((box.xMin(), box.xMax()))


def under_strap(inst):
    box = inst.getBBox()
    return any(box.xMin() < right and box.xMax() > left for left, right in columns)


neighbours = set()
net_shapes = {}
for net in block.getNets():
    if net.getName() in touched or net.isSpecial() or net.getWire() is None:
        continue
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    found = wire_shapes(net)
    net_shapes[net.getName()] = found
    if any(under_strap(iterm.getInst()) for iterm in net.getITerms()):
        continue
    for entry in found:
        if entry[-1] not in LOW_LAYERS:
            continue
        x1, y1, x2, y2 = entry[-5:-1] if entry[0] == "via" else entry[2:6]
        if over_new_cell(x1, y1, x2, y2):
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
# Nets without wires are held too, and every held net drops the guides of
# release 1.0.1's global routing, which the router would otherwise read.
held = []
shapes = 0
for net in block.getNets():
    if net.getName() in touched or net.isSpecial():
        continue
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    net.clearGuides()
    if net.getWire() is None:
        net.setSpecial()
        held.append((net, None))
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for entry in net_shapes[net.getName()]:
        if entry[0] == "via":
            odb.dbSBox_create(swire, entry[1], entry[2], entry[3], "NONE")
        else:
            odb.dbSBox_create(swire, entry[1], entry[2], entry[3], entry[4], entry[5], "NONE")
        shapes += 1
    net.setSpecial()
    held.append((net, swire))
print(f"ECO: {len(held)} nets held with {shapes} shapes, {len(touched)} nets to route")

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
design.evalTclString(f"global_route -congestion_iterations 100 -congestion_report_file {stem}_congestion.rpt -verbose")
iterations = os.environ.get("ECO_ROUTE_ITERATIONS")
end_iteration = f" -droute_end_iter {iterations}" if iterations else ""
design.evalTclString(f"detailed_route -output_drc {stem}_drc.rpt -drc_report_iter_step 1 -or_seed 1 -verbose 1{end_iteration}")

# ----------------------------------------------------------------------------
# Held nets back to their own wires
# ----------------------------------------------------------------------------
for net, swire in held:
    if swire is not None:
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
unrouted = [name for name in sorted(touched)
            if block.findNet(name).getWire() is None and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    sys.exit(f"route.py: {len(unrouted)} ECO nets without wires, first {unrouted[:5]}")

design.evalTclString(f"check_antennas -report_file {stem}_antenna.rpt")
design.evalTclString(f"write_db {stage_out}")
print(f"ECO: {len(touched)} nets routed, {len(held)} held nets restored")
