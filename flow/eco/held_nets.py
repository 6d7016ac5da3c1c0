# ============================================================================
# held_nets.py : wire shapes of a net, and nets held as obstacles
# ============================================================================

import odb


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


def hold(block, routed, net_shapes):
    """Makes every signal net outside routed a special net with a special
    copy of its wires, and drops its global routing guides. Returns the
    held nets."""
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
                    odb.dbSBox_create(swire, entry[1], entry[2], entry[3], entry[4], entry[5], "NONE")
        net.setSpecial()
        held.append(net)
    return held
