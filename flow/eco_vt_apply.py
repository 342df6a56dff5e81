"""Apply the threshold swaps that flow/eco_vt.tcl chose to a database.

Usage: openroad -python -no_init flow/eco_vt_apply.py IN.odb SWAPS.txt OUT.odb

SWAPS.txt holds one line per cell: instance name and new master. Only the
master changes; the script fails if a cell is missing, if a swap is not between
threshold flavours of one cell, or if a net loses its wire.
"""
import re
import sys

import odb

source, swaps, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
wired = {net.getName() for net in block.getNets() if net.getWire() is not None}

count = 0
with open(swaps) as lines:
    for line in lines:
        if not line.strip():
            continue
        name, master_name = line.split()
        inst = block.findInst(name)
        master = db.findMaster(master_name)
        if inst is None or master is None:
            sys.exit(f"eco_vt_apply: no cell {name} or master {master_name}")
        old = inst.getMaster().getName()
        stem = re.sub(r"_ASAP7_75t_[A-Z]+$", "", old)
        if stem != re.sub(r"_ASAP7_75t_[A-Z]+$", "", master_name):
            sys.exit(f"eco_vt_apply: {name} {old} -> {master_name} is not a threshold swap")
        location = inst.getLocation()
        if not inst.swapMaster(master) or inst.getLocation() != location:
            sys.exit(f"eco_vt_apply: swap of {name} failed")
        count += 1

lost = [net.getName() for net in block.getNets()
        if net.getName() in wired and net.getWire() is None]
if lost:
    sys.exit(f"eco_vt_apply: {len(lost)} nets lost their wires, {lost[0]} first")
odb.write_db(db, target)
print(f"eco_vt_apply: {count} cells swapped, every wire kept")
