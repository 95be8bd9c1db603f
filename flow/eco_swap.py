"""Make the top ECO's threshold swaps (chosen by flow/eco_top.tcl) in a database session without timing.

Usage: openroad -python -exit flow/eco_swap.py SOURCE.odb SWAPS.txt TARGET.odb

Each line of SWAPS.txt names an instance and its new master. The three thresholds share every cell's
outline and pins, so the routing stays as it is. Any instance or master that is not found, or a
master whose outline differs, stops the step.
"""
import sys

import odb


def main():
    source, swaps, target = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    count = 0
    with open(swaps) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                sys.exit(f"eco_swap: unparsed line: {line.rstrip()}")
            name, master_name = fields
            inst = block.findInst(name)
            master = db.findMaster(master_name)
            if inst is None or master is None:
                sys.exit(f"eco_swap: {name} or {master_name} not found")
            old = inst.getMaster()
            if (old.getWidth(), old.getHeight()) != (master.getWidth(), master.getHeight()):
                sys.exit(f"eco_swap: {old.getName()} and {master_name} differ in outline")
            if not inst.swapMaster(master):
                sys.exit(f"eco_swap: swap of {name} to {master_name} failed")
            count += 1
    odb.write_db(db, target)
    print(f"eco_swap: {count} cells swapped")


if __name__ == "__main__":
    main()
