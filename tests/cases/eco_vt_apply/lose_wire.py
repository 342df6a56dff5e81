"""Bad input for flow/eco_vt_apply.py: a swap that takes a wire away.

Usage: openroad -python -no_init lose_wire.py IN.odb SWAPS.txt OUT.odb

Runs flow/eco_vt_apply.py unchanged, with the database's swap made to destroy
the wire of the first signal net on the swapped cell, as the global router's
bookkeeping did to 11 nets in a Tcl session (run R8). The script must then
stop, naming the lost wires, and write no database.
"""
import os
import runpy
import sys

import odb

swap = odb.dbInst.swapMaster


def swap_losing_a_wire(inst, master):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() == "SIGNAL" and net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
            break
    return swap(inst, master)


odb.dbInst.swapMaster = swap_losing_a_wire
script = os.path.join(os.environ["PROJECT_ROOT"], "flow", "eco_vt_apply.py")
sys.argv = [script] + sys.argv[1:]
runpy.run_path(script, run_name="__main__")
