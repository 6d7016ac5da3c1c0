# ============================================================================
# move_east_pin.py : tile east pin one track off its neighbour
# ============================================================================
# Build step of a deliberate test bug, run with openroad -python. It edits
# build/top/final.odb of the copy that the fault is planted in, so every path
# here stays relative. OpenDB can neither move nor delete a master's pin
# shape, so the tile master is copied into a library of its own with
# inner_xchg_out[0] one track up, and every tile is swapped to the copy. The
# database is read without the timer, whose callback fails on a master that
# has no Liberty cell.

import sys

import odb

DB_FILE = "build/top/final.odb"
PIN_NAME = "inner_xchg_out[0]"

db = odb.dbDatabase.create()
odb.read_db(db, DB_FILE)
block = db.getChip().getBlock()
tech = db.getTech()
master = db.findMaster("rx_timing_tile")
if master is None:
    sys.exit(f"move_east_pin: {DB_FILE} has no master rx_timing_tile")

# Master copy
library = odb.dbLib.create(db, "rx_timing_tile_moved", tech, master.getLib().getHierarchyDelimiter())
moved = odb.dbMaster.create(library, master.getName())
moved.setType(master.getType())
moved.setWidth(master.getWidth())
moved.setHeight(master.getHeight())
moved.setOrigin(*master.getOrigin())
if master.getSymmetryX():
    moved.setSymmetryX()
if master.getSymmetryY():
    moved.setSymmetryY()
if master.getSymmetryR90():
    moved.setSymmetryR90()

shifted = 0
for mterm in master.getMTerms():
    term = odb.dbMTerm.create(moved, mterm.getName(), mterm.getIoType(), mterm.getSigType())
    for mpin in mterm.getMPins():
        pin = odb.dbMPin.create(term)
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None:
                sys.exit(f"move_east_pin: {mterm.getName()} has a via shape, which is not copied")
            step = 0
            if mterm.getName() == PIN_NAME:
                step = block.findTrackGrid(layer).getGridPatternY(0)[2]
                print(f"moved {PIN_NAME} on {layer.getName()} up by one track of "
                      f"{step / block.getDbUnitsPerMicron()} um")
                shifted += 1
            odb.dbBox.create(pin, layer, box.xMin(), box.yMin() + step, box.xMax(), box.yMax() + step)

for box in master.getObstructions():
    if box.getTechLayer() is None:
        sys.exit("move_east_pin: the obstructions hold a via, which is not copied")
    odb.dbBox.create(moved, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
moved.setFrozen()
if shifted != 1:
    sys.exit(f"move_east_pin: {PIN_NAME} has {shifted} shapes, expected one")

# Every tile on the copy
swapped = 0
for inst in block.getInsts():
    if inst.getMaster().getConstName() != master.getConstName() or inst.getMaster().getLib() != master.getLib():
        continue
    if not inst.swapMaster(moved):
        sys.exit(f"move_east_pin: {inst.getName()} could not be swapped")
    swapped += 1
print(f"swapped {swapped} tiles")

odb.write_db(db, DB_FILE)
