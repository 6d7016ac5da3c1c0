# ============================================================================
# corners.py : corner spacing between routed and held wires
# ============================================================================
"""Run with openroad -python. The router does not judge corner spacing
against the held nets' wires, so a routed wire can end diagonally beside
a held one, on the next track and less than the rule's 20 nm further on.
Each such marker of the pass is mended here by lengthening the routed
shape along its track past the held corner, which turns the two corners
into a parallel run at the track spacing."""

import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from held_nets import def_patches, wire_shapes  # noqa: E402

tech = Tech()
design = Design(tech)
design.evalTclString("source flow/common/stage.tcl")
block = design.getBlock()
stem_in = os.path.splitext(os.environ["STAGE_IN"])[0]
dbu = block.getDbUnitsPerMicron()

with open(stem_in + ".routed") as listing:
    routed = set(line.strip() for line in listing if line.strip())
patches = def_patches(stem_in + "_spliced.def")

# The lengthened shape runs 2 nm alongside the held one. An overlap of
# 10 nm left 21 more end-of-line markers on trial t1 of run release-1.1-3.
OVERLAP = 2

MARKER = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")


def layer_rects(net, layer_name):
    rects = []
    for entry in wire_shapes(net):
        if entry[0] == "via":
            via, x, y = entry[1], entry[2], entry[3]
            for box in via.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                    rects.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
        elif entry[6] == layer_name:
            rects.append(tuple(entry[2:6]))
    for patch in patches.get(net.getName().replace("\\", ""), ()):
        if patch[0] == layer_name:
            rects.append(tuple(patch[1:]))
    return rects


def lengthened(rect, gap, horizontal):
    """The piece that lengthens rect across gap and OVERLAP into the held
    shape's span, or None when rect does not end at the gap."""
    x1, y1, x2, y2 = rect
    gx1, gy1, gx2, gy2 = gap
    if horizontal:
        if not (y2 == gy1 or y1 == gy2):
            return None
        if x2 == gx1:
            return (x2, y1, gx2 + OVERLAP, y2)
        if x1 == gx2:
            return (gx1 - OVERLAP, y1, x1, y2)
    else:
        if not (x2 == gx1 or x1 == gx2):
            return None
        if y2 == gy1:
            return (x1, y2, x2, gy2 + OVERLAP)
        if y1 == gy2:
            return (x1, gy1 - OVERLAP, x2, y1)
    return None


# ----------------------------------------------------------------------------
# Corner markers between a routed and a held net
# ----------------------------------------------------------------------------
added = {}
skipped = 0
with open(os.environ["ECO_MARKERS"]) as report:
    entries = report.read().split("violation type: ")[1:]
for entry in entries:
    if not entry.startswith("Corner Spacing"):
        continue
    match = MARKER.search(entry)
    if match is None:
        sys.exit(f"corners.py: unread marker in {os.environ['ECO_MARKERS']}: {entry[:80]}")
    gap = tuple(int(round(float(value) * dbu)) for value in match.groups()[:4])
    layer = block.getDataBase().getTech().findLayer(match.group(5))
    nets = re.findall(r"net:(\S+)", entry)
    mine = [name for name in nets if name in routed]
    if len(nets) != 2 or len(mine) != 1 or "inst:" in entry:
        skipped += 1
        continue
    horizontal = layer.getDirection() == "HORIZONTAL"
    across = gap[3] - gap[1] if horizontal else gap[2] - gap[0]
    if across < layer.getSpacing():
        skipped += 1
        continue
    net = block.findNet(mine[0])
    pieces = [piece for piece in (lengthened(rect, gap, horizontal) for rect in layer_rects(net, layer.getName()))
              if piece is not None]
    if not pieces:
        skipped += 1
        continue
    added.setdefault(net.getName(), []).append((layer, pieces[0]))

# ----------------------------------------------------------------------------
# Patches appended to the routed nets' wires
# ----------------------------------------------------------------------------
for name, pieces in sorted(added.items()):
    net = block.findNet(name)
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    for layer, (x1, y1, x2, y2) in pieces:
        x, y = (x1 + x2) // 2, (y1 + y2) // 2
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(x, y)
        encoder.addRect(x1 - x, y1 - y, x2 - x, y2 - y)
    encoder.end()
print(f"ECO: {sum(len(pieces) for pieces in added.values())} routed shapes lengthened past a held corner"
      f" on {len(added)} nets, {skipped} corner markers left to the next pass")

design.evalTclString("write_db $::env(STAGE_OUT)")
