#!/usr/bin/env python3
"""Writes a copy of a final database with one fault for the figures check."""
import argparse
import sys

import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("fault", choices=["wide_channel", "slvt", "crowded"])
parser.add_argument("database")
parser.add_argument("copy")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

if args.fault == "wide_channel":
    # the east lane of the north row moves 4 um further east
    lanes = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fri_lane"]
    north = max(inst.getBBox().yMin() for inst in lanes)
    moved = max((inst for inst in lanes if inst.getBBox().yMin() == north), key=lambda inst: inst.getBBox().xMin())
    x, y = moved.getLocation()
    moved.setPlacementStatus("PLACED")
    moved.setLocation(x + 4 * dbu, y)
    moved.setPlacementStatus("FIRM")
    print(f"moved {moved.getName()} 4 um east")

elif args.fault == "slvt":
    # two in five logic cells take their SLVT twin
    masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
    swapped = 0
    cells = [inst for inst in block.getInsts() if inst.getMaster().getName().endswith("_ASAP7_75t_L")
             and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    for index, inst in enumerate(cells):
        twin = masters.get(inst.getMaster().getName()[:-1] + "SL")
        if index % 5 < 2 and twin is not None:
            inst.swapMaster(twin)
            swapped += 1
    print(f"swapped {swapped} of {len(cells)} LVT cells to SLVT")
    if swapped == 0:
        sys.exit("no cell could be swapped")

else:
    # the core loses the upper half of its rows
    core = block.getCoreArea()
    height = core.yMax() - core.yMin()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + height // 2))
    print(f"core cut to {(core.xMax() - core.xMin()) / dbu:.2f} x {height // 2 / dbu:.2f} um")

odb.write_db(db, args.copy)
