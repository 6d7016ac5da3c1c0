#!/usr/bin/env python3
# ============================================================================
# make_gds.py : reduced tile, cells and block DEF for the GDS checks
# ============================================================================

# Usage: make_gds.py FOLDER, or make_gds.py --double GDS CELL OUT to write a
# copy of GDS that holds CELL's shapes twice.
import os
import sys

import klayout.db as db

if sys.argv[1] == "--double":
    source, name, target = sys.argv[2:5]
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(name)
    for index in layout.layer_indexes():
        cell.shapes(index).insert(cell.shapes(index).dup())
    layout.write(target)
    print(f"make_gds: {target}, {source} with the shapes of {name} twice")
    sys.exit(0)

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
dbu = 0.00025

# ----------------------------------------------------------------------------
# Cells, named as two of the kit's
# ----------------------------------------------------------------------------
leaves = {"INVx1_ASAP7_75t_L": [(19, 0, db.Box(0, 0, 216, 1080)), (20, 0, db.Box(36, 90, 180, 126))],
          "BUFx2_ASAP7_75t_L": [(19, 0, db.Box(0, 0, 324, 1080)), (21, 0, db.Box(72, 72, 108, 108))]}


def add_leaves(layout):
    indexes = {}
    for name, boxes in leaves.items():
        cell = layout.create_cell(name)
        for layer, datatype, box in boxes:
            cell.shapes(layout.layer(layer, datatype)).insert(box)
        indexes[name] = cell.cell_index()
    return indexes


cells = db.Layout()
cells.dbu = dbu
add_leaves(cells)
cells.write(os.path.join(folder, "cells.gds"))

# ----------------------------------------------------------------------------
# Tile, 2.0 by 1.5 um, with its outline on 235/0
# ----------------------------------------------------------------------------
tile_layout = db.Layout()
tile_layout.dbu = dbu
indexes = add_leaves(tile_layout)
tile = tile_layout.create_cell("rx_timing_tile")
tile.shapes(tile_layout.layer(235, 0)).insert(db.Box(0, 0, 8000, 6000))
tile.shapes(tile_layout.layer(30, 0)).insert(db.Box(100, 100, 7900, 136))
tile.insert(db.CellInstArray(indexes["INVx1_ASAP7_75t_L"], db.Trans(1000, 1080)))
tile.insert(db.CellInstArray(indexes["BUFx2_ASAP7_75t_L"], db.Trans(db.Trans.M0, 2000, 2160)))
tile_layout.write(os.path.join(folder, "tile.gds"))

with open(os.path.join(folder, "tile.lef"), "w") as lef:
    lef.write("VERSION 5.8 ;\nMACRO rx_timing_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN rx_timing_tile 0 0 ;\n"
              "  SIZE 2 BY 1.5 ;\nEND rx_timing_tile\nEND LIBRARY\n")

# ----------------------------------------------------------------------------
# Block DEF: sixteen tiles in two rows, the second flipped, and one inverter
# ----------------------------------------------------------------------------
with open(os.path.join(folder, "block.def"), "w") as text:
    text.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN rx_timing ;\n"
               "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 8000 ) ;\nCOMPONENTS 17 ;\n")
    for number in range(16):
        row, column = divmod(number, 8)
        text.write(f"    - u_tile_{number} rx_timing_tile + PLACED ( {column * 2250} {row * 3500} ) {'FS' if row else 'N'} ;\n")
    text.write("    - strip_0 INVx1_ASAP7_75t_L + PLACED ( 18000 1080 ) N ;\nEND COMPONENTS\n"
               "NETS 1 ;\n    - strip_net ( strip_0 A )\n      + ROUTED M2 ( 18020 1134 ) ( 19000 * ) ;\nEND NETS\n"
               "END DESIGN\n")
print(f"make_gds: cells.gds, tile.gds, tile.lef and block.def in {folder}")
