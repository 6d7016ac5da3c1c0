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


def def_patches(def_path):
    """The patches (RECT in a net's routing) of every regular net in a DEF
    file, as {net name without escapes: [(layer, x1, y1, x2, y2)]}. The
    router adds them where a wire end falls short of the minimum area; the
    database's path iterator, which wire_shapes reads, does not return them,
    so they are read from the DEF that the database writes."""
    patches = {}
    with open(def_path) as text:
        for line in text:
            if line.startswith("NETS "):
                break
        else:
            raise SystemExit(f"held_nets.py: no NETS section in {def_path}")
        tokens = []
        for line in text:
            if line.startswith("END NETS"):
                break
            tokens.extend(line.replace("(", " ( ").replace(")", " ) ").split())
        else:
            raise SystemExit(f"held_nets.py: NETS section of {def_path} not ended")
    name = layer = None
    x = y = None
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "-" and name is None:
            name = tokens[i + 1].replace("\\", "")
            i += 2
            continue
        if token == ";":
            name = layer = x = y = None
        elif token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[i + 1]
            i += 2
            continue
        elif token == "RECT" and layer is not None:
            if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                raise SystemExit(f"held_nets.py: unread patch of {name} in {def_path}")
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[i + 2:i + 6])
            patches.setdefault(name, []).append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            i += 7
            continue
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            i += 2
            continue
        elif token == "VIRTUAL":
            i += 5
            continue
        elif token == "(" and layer is not None:
            end = tokens.index(")", i)
            values = tokens[i + 1:end]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            i = end + 1
            continue
        i += 1
    return patches


def hold(block, routed, net_shapes, end_extension=0, patches=None):
    """Makes every signal net outside routed a special net with a special
    copy of its wires and of its patches, and drops its global routing
    guides. Returns the held nets. With end_extension, each wire of the copy on M2 to M7 is
    longer by that much at both ends, so that a routed wire that ends beside
    a held one's end meets it as a parallel run, which the router judges,
    rather than corner to corner."""
    held = []
    tech = block.getDataBase().getTech()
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
            for layer, x1, y1, x2, y2 in (patches or {}).get(net.getName().replace("\\", ""), ()):
                odb.dbSBox_create(swire, tech.findLayer(layer), x1, y1, x2, y2, "NONE")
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

