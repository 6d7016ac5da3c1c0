# ============================================================================
# held_nets.py : wire shapes of a net, and nets held as obstacles
# ============================================================================

import odb

EXTENDED_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}


def wire_shapes(net):
    """Every segment and via of a net's wires, with the layer it lies on last."""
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


def hold(block, routed, net_shapes, end_extension=0):
    """Makes every signal net outside routed a special net with a special
    copy of its wires, and drops its global routing guides. Returns the
    held nets. With end_extension, each wire of the copy on M2 to M7 is
    longer by that much at both ends, so that a routed wire that ends beside
    a held one's end meets it as a parallel run, which the router judges,
    rather than corner to corner."""
    held = []
    for net in block.getNets():
        if net.getName() in routed or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        net.clearGuides()
        if net.getWire() is not None:
            swire = odb.dbSWire_create(net, "ROUTED")
            for entry in net_shapes[net.getName()]:
                if entry[0] == "via":
                    odb.dbSBox_create(swire, entry[1], entry[2], entry[3], "NONE")
                else:
                    x1, y1, x2, y2 = entry[2:6]
                    if end_extension and entry[6] in EXTENDED_LAYERS:
                        if x2 - x1 >= y2 - y1:
                            x1, x2 = x1 - end_extension, x2 + end_extension
                        else:
                            y1, y2 = y1 - end_extension, y2 + end_extension
                    odb.dbSBox_create(swire, entry[1], x1, y1, x2, y2, "NONE")
        net.setSpecial()
        held.append(net)
    return held


def strap_columns(block):
    """The x spans of the supply straps on M7 over the strip. They come down
    to every rail through a stack of vias, which leaves no vertical M3
    track under them."""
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
    return columns


def under_strap(inst, columns):
    """Whether a cell lies under one of the strap columns."""
    box = inst.getBBox()
    return any(box.xMin() < right and box.xMax() > left for left, right in columns)


def block_strap_columns(block, columns, margin=40):
    """Puts an M3 routing blockage under each supply strap column of the
    strip, for the routing session only. The straps on M7 come down to every
    rail through a stack of vias with a pad on M3, so a vertical M3 wire
    there shorts with the supply; the nets that reach a cell under a strap
    leave it on M2, as release 1.0.1 routed them."""
    layer = block.getDataBase().getTech().findLayer("M3")
    fence = block.findGroup("strip").getRegion().getBoundaries()[0]
    for left, right in columns:
        odb.dbObstruction_create(block, layer, left - margin, fence.yMin(), right + margin, fence.yMax())
    return len(columns)
