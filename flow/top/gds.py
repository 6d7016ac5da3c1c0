#!/usr/bin/env python3
# ============================================================================
# gds.py : block GDS with the tile's layout placed once
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def geometry(shape):
    """Rectangles as boxes, paths and polygons by their outline."""
    if shape.is_text():
        found = f"text {shape.text}"
    else:
        polygon = shape.polygon
        found = f"box {polygon.bbox()}" if polygon.is_box() else f"polygon {polygon}"
    return f"{found} {shape.properties()}" if shape.prop_id else found


def shapes_of(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        listed = sorted(geometry(shape) for shape in cell.shapes(index).each())
        if listed:
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = listed
    return found


def instances_of(layout, cell):
    return sorted((layout.cell_name(instance.cell_index), str(instance.cplx_trans), str(instance.properties()))
                  for instance in cell.each_inst())


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Stream the block's DEF to GDS with the cell and tile layouts.")
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and tile LEFs")
parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell GDS files")
parser.add_argument("--macro", nargs=2, action="append", default=[], metavar=("CELL", "GDS"))
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
# The LEFs are given by absolute path, so no technology file is written next
# to the DEF.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.design)
if top is None:
    fail(f"{arguments.def_file} holds no cell {arguments.design}")

# Cells from LEF abstracts are emptied, vias and fill kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
# The kit's files hold disjoint cell sets, so each emptied cell is filled once.
for path in arguments.cells:
    print(f"gds: cells from {path}")
    layout.read(path)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A macro's GDS repeats the standard cells and vias that it uses. Read into
# the block, they would be added to the cells already there and every shape
# would be held twice, so each macro is read into its own layout and only
# the cells the block lacks are copied. A cell that the block has already
# must hold the same layout in both.
for name, path in arguments.macro:
    macro_layout = db.Layout()
    macro_layout.read(path)
    if [cell.name for cell in macro_layout.top_cells()] != [name]:
        fail(f"{path}: top cells {[cell.name for cell in macro_layout.top_cells()]}, {name} alone expected")
    if macro_layout.dbu != layout.dbu:
        fail(f"{path}: database unit {macro_layout.dbu}, the block's is {layout.dbu}")
    target = layout.cell(name)
    if target is None or not target.is_empty():
        fail(f"{name} is not an emptied abstract of the DEF")

    macro_top = macro_layout.cell(name)
    mapped, copied, shared = {}, 0, 0
    for index in sorted(macro_top.called_cells(), key=lambda index: macro_layout.cell(index).hierarchy_levels()):
        source = macro_layout.cell(index)
        existing = layout.cell(source.name)
        if existing is None:
            created = layout.create_cell(source.name)
            created.copy_shapes(source)
            for instance in source.each_inst():
                array = instance.cell_inst.dup()
                array.cell_index = mapped[instance.cell_index]
                created.insert(array, instance.prop_id)
            mapped[index] = created.cell_index()
            copied += 1
        else:
            if shapes_of(layout, existing) != shapes_of(macro_layout, source) or \
                    instances_of(layout, existing) != instances_of(macro_layout, source):
                fail(f"cell {source.name} of {path} differs from the block's cell of that name")
            mapped[index] = existing.cell_index()
            shared += 1

    target.copy_shapes(macro_top)
    for instance in macro_top.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapped[instance.cell_index]
        target.insert(array, instance.prop_id)
    print(f"gds: {name} from {path}, {copied} cells copied, {shared} shared with the block")

# ----------------------------------------------------------------------------
# Block tree
# ----------------------------------------------------------------------------
block = db.Layout()
block.dbu = layout.dbu
block.create_cell(arguments.design).copy_tree(top)

errors = 0
for cell in block.each_cell():
    if cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != arguments.design and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    fail(f"{errors} errors, {arguments.out} not written")

block.write(arguments.out)
print(f"gds: {arguments.out}, {block.cells()} cells")
