"""Make the top ECO's threshold swaps (chosen by flow/eco_top.tcl) in a database session without timing,
and tie every unconnected supply pin to its net.

Usage: openroad -python -exit flow/eco_swap.py SOURCE.odb SWAPS.txt TARGET.odb

Each line of SWAPS.txt names an instance and its new master. The three thresholds share every cell's
outline and pins, so the routing stays as it is. Any instance or master that is not found, or a
master whose outline differs, stops the step.

global_connect skips instances with dont_touch (ODB-0383), so the top's clock cells, which the tree
and balancing stages mark so, reached the final stage with their VDD and VSS pins on no net (6,520
pins in the top's first whole sign-off run, grid and ir checks). Each such pin is tied here to the
block's net of its kind, with dont_touch lifted for the connection and set again after it.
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
    print(f"eco_swap: {count} cells swapped")

    supplies = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
    if None in supplies.values():
        sys.exit("eco_swap: the block has no VDD or VSS net")
    tied = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in supplies or iterm.getNet() is not None:
                continue
            held = inst.isDoNotTouch()
            inst.setDoNotTouch(False)
            iterm.connect(supplies[kind])
            inst.setDoNotTouch(held)
            if iterm.getNet() is None:
                sys.exit(f"eco_swap: {inst.getName()}/{iterm.getMTerm().getName()} could not be tied")
            tied += 1
    print(f"eco_swap: {tied} supply pins tied to VDD or VSS")
    odb.write_db(db, target)


if __name__ == "__main__":
    main()
