#!/usr/bin/env python3
# ============================================================================
# check_gds.py : block GDS against its sources, every shape once
# ============================================================================

import argparse
import collections
import os
import re
import sys

import klayout.db as db

LISTED = 12
ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def geometry(shape):
    """A shape as a layout reader sees it: rectangles as boxes, paths and
    polygons by their outline, with the shape's properties."""
    if shape.is_text():
        found = f"text {shape.text}"
    else:
        polygon = shape.polygon
        found = f"box {polygon.bbox()}" if polygon.is_box() else f"polygon {polygon}"
    return f"{found} {shape.properties()}" if shape.prop_id else found


def shapes(layout, cell):
    """Shapes of a cell by layer, each with the number of times it is held."""
    found = {}
    for index in layout.layer_indexes():
        counted = collections.Counter(geometry(shape) for shape in cell.shapes(index).each())
        if counted:
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = counted
    return found


def instances(layout, cell):
    return collections.Counter((layout.cell_name(instance.cell_index), str(instance.cplx_trans),
                                str(instance.properties())) for instance in cell.each_inst())


def repeated(found):
    return sum(count - 1 for counted in found.values() for count in counted.values() if count > 1)


def compare(layout, cell, source_layout, source_cell):
    """How a cell differs from its source: shapes missing, extra and doubled,
    other instances, and the shapes that the source itself repeats."""
    ours, theirs = shapes(layout, cell), shapes(source_layout, source_cell)
    missing = extra = doubled = 0
    for key in set(ours) | set(theirs):
        held, expected = ours.get(key, collections.Counter()), theirs.get(key, collections.Counter())
        for shape in set(held) | set(expected):
            if held[shape] < expected[shape]:
                missing += expected[shape] - held[shape]
            elif held[shape] > expected[shape]:
                if expected[shape]:
                    doubled += held[shape] - expected[shape]
                else:
                    extra += held[shape]
    placed_apart = instances(layout, cell) != instances(source_layout, source_cell)
    return missing, extra, doubled, placed_apart, repeated(theirs)


def def_placements(path, master):
    """Placed components of one master, by instance name, in microns."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"\bCOMPONENTS\s+\d+\s*;(.*?)\bEND\s+COMPONENTS\b", text, re.S)
    if not units or not section:
        raise ValueError(f"{path}: no UNITS or COMPONENTS section")
    placed = {}
    for component in section.group(1).split(";"):
        words = component.split()
        if len(words) < 3 or words[0] != "-" or words[2] != master:
            continue
        match = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", component)
        if not match:
            raise ValueError(f"{path}: component {words[1]} is not placed")
        placed[words[1].replace("\\", "")] = (int(match.group(1)) / int(units.group(1)),
                                               int(match.group(2)) / int(units.group(1)), match.group(3))
    return placed


def main():
    parser = argparse.ArgumentParser(description="Check the block GDS against the tile GDS, the kit's cells and the DEF.")
    parser.add_argument("--block", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and tile LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell GDS files")
    parser.add_argument("--design", default="rx_timing")
    parser.add_argument("--macro", default="rx_timing_tile")
    parser.add_argument("--count", type=int, default=16)
    arguments = parser.parse_args()
    failed = 0

    def verdict(title, problems, summary=""):
        nonlocal failed
        if problems:
            for problem in problems[:LISTED]:
                print(f"FAIL {title}: {problem}")
            if len(problems) > LISTED:
                print(f"FAIL {title}: {len(problems) - LISTED} more")
            failed += 1
        else:
            print(f"PASS {title}{': ' + summary if summary else ''}")

    # Sources: the tile GDS, the kit's cells and the DEF streamed alone
    try:
        for path in [arguments.block, arguments.tile, arguments.def_file, arguments.tech] + arguments.lef + arguments.cells:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise ValueError(f"{path} is missing or empty")
        block_layout, tile_layout = db.Layout(), db.Layout()
        block_layout.read(arguments.block)
        tile_layout.read(arguments.tile)
        kit = {}
        for path in arguments.cells:
            cells = db.Layout()
            cells.read(path)
            kit.update({cell.name: (cells, cell) for cell in cells.each_cell()})
        technology = db.Technology()
        technology.load(arguments.tech)
        options = technology.load_layout_options
        options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
        options.lefdef_config.read_lef_with_def = False
        def_layout = db.Layout()
        def_layout.read(arguments.def_file, options)
        placed = def_placements(arguments.def_file, arguments.macro)
    except (RuntimeError, OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1

    # Top cells
    tops = [cell.name for cell in block_layout.top_cells()]
    verdict("block top cells", [] if tops == [arguments.design] else [f"{tops}, {arguments.design} alone expected"],
            arguments.design)
    tile_tops = [cell.name for cell in tile_layout.top_cells()]
    verdict("tile top cells", [] if tile_tops == [arguments.macro] else [f"{tile_tops}, {arguments.macro} alone expected"],
            arguments.macro)
    block_top, tile_cell = block_layout.cell(arguments.design), tile_layout.cell(arguments.macro)
    merged_cell = block_layout.cell(arguments.macro)
    if block_top is None or tile_cell is None or merged_cell is None:
        print(f"FAIL input: {arguments.design} or {arguments.macro} missing")
        return 1

    # Tile placements against the DEF
    # The DEF places the LEF outline, which the tile GDS holds on 235/0.
    outline_layer = tile_layout.find_layer(235, 0)
    outline = tile_cell.bbox() if outline_layer is None else tile_cell.bbox_per_layer(outline_layer)
    problems, found = [], 0
    for instance in block_top.each_inst():
        if instance.cell_index != merged_cell.cell_index():
            continue
        found += 1
        name = str(instance.property(1) or "")
        if name not in placed:
            problems.append(f"instance {name or 'without a name'} at {instance.trans} is not a {arguments.macro} of the DEF")
            continue
        x, y, orientation = placed.pop(name)
        box = outline.transformed(instance.trans)
        corner = (round(box.left * block_layout.dbu, 4), round(box.bottom * block_layout.dbu, 4))
        if corner != (round(x, 4), round(y, 4)) or instance.trans.rot != ORIENTATIONS[orientation].rot:
            problems.append(f"{name} at {corner} {instance.trans}, DEF ({x}, {y}) {orientation}")
    problems += [f"{name} of the DEF missing" for name in sorted(placed)]
    if found != arguments.count:
        problems.append(f"{found} instances, {arguments.count} expected")
    verdict(f"{arguments.macro} instances in {arguments.design}", problems, f"{found} as placed in the DEF")

    # Every cell against its source
    # A standard cell comes from the kit's GDS, the tile and its vias from
    # the tile GDS, and the block's own cell and vias from its DEF. A shape
    # held more often than in the source is doubled. The sources themselves
    # repeat some shapes, which is kept as it is.
    tile_tree = {tile_layout.cell(index).name for index in tile_cell.called_cells()} | {arguments.macro}
    sources = {"tile GDS": [], "kit's cell GDS": [], "DEF": []}
    problems = {source: [] for source in sources}
    unknown, doubled, native = [], [], 0
    for cell in block_layout.each_cell():
        if cell.name in tile_tree:
            source, source_layout, source_cell = "tile GDS", tile_layout, tile_layout.cell(cell.name)
        elif cell.name in kit:
            source, (source_layout, source_cell) = "kit's cell GDS", kit[cell.name]
        elif def_layout.cell(cell.name) is not None:
            source, source_layout, source_cell = "DEF", def_layout, def_layout.cell(cell.name)
        else:
            unknown.append(f"{cell.name} is in no source")
            continue
        sources[source].append(cell.name)
        missing, extra, twice, placed_apart, repeats = compare(block_layout, cell, source_layout, source_cell)
        native += repeats
        if twice:
            doubled.append(f"{cell.name} holds {twice} shapes more often than the {source}")
        if missing or extra or placed_apart:
            problems[source].append(f"{cell.name}: {missing} shapes missing, {extra} extra"
                                    f"{', other instances' if placed_apart else ''}")
    for source, names in sources.items():
        verdict(f"cells from the {source}", problems[source], f"{len(names)} as there")
    verdict("cells without a source", unknown, "none")
    verdict("doubled shapes", doubled, f"none in {block_layout.cells()} cells")
    print(f"NOTE the sources repeat {native} shapes of the cells they give, kept as they are")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
