# Scan flop swap and chain stitching

import json
import re
import sys

import odb
from openroad import Design, Tech

FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")


def load(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design, design.getBlock()


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan: no port {name}")
    return bterm, bterm.getNet()


def swap(block):
    """Replace every DFFHQN by the SDFH of the same drive and threshold, SE on scan_en."""
    database = block.getDataBase()
    _, scan_enable = port_net(block, "scan_en")
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    for inst in flops:
        drive, vt = FLOP.match(inst.getMaster().getName()).groups()
        master = database.findMaster(f"SDFHx{drive}_ASAP7_75t_{vt}")
        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
        odb.dbInst.destroy(inst)
        scan_flop = odb.dbInst.create(block, master, name)
        for pin, net in nets.items():
            if net is not None:
                scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SE").connect(scan_enable)
    print(f"scan: swapped {len(flops)} flops to SDFH")
    return len(flops)


def serpentine(flops, band):
    """Order flops in bands across the block's shorter side, alternating direction."""
    box = flops[0].getBlock().getCoreArea()
    vertical = box.dy() >= box.dx()

    def key(inst):
        x, y = inst.getLocation()
        along, across = (y, x) if vertical else (x, y)
        lane = int(across // band)
        return (lane, along if lane % 2 == 0 else -along)

    return sorted(flops, key=key)


def gated(inst):
    """True when the flop's clock comes from a clock gate."""
    net = inst.findITerm("CLK").getNet()
    driver = net.getFirstOutput() if net is not None else None
    return driver is not None and driver.getInst().getMaster().getName().startswith("ICG")


def stitch(block, chains, band):
    """Cut the placed scan flops into equal chains along a serpentine path and wire them."""
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    if not flops:
        sys.exit("scan: no scan flops to stitch")
    ordered = serpentine(flops, band)
    base, extra = divmod(len(ordered), chains)
    lengths = []
    first = 0
    for chain in range(chains):
        size = base + (1 if chain < extra else 0)
        members = ordered[first:first + size]
        first += size

        # Visit the gated flops of the chain before the free ones
        # A gated flop is clocked a gate's delay after a free one, so a shift from a free flop into a
        # gated one would need hold buffers. In this order every shift runs the other way.
        members = [inst for inst in members if gated(inst)] + [inst for inst in members if not gated(inst)]
        scan_in, in_net = port_net(block, f"scan_in[{chain}]")
        if in_net is None:
            in_net = odb.dbNet.create(block, f"scan_in[{chain}]")
            scan_in.connect(in_net)
        previous = in_net
        for inst in members:
            inst.findITerm("SI").connect(previous)
            previous = inst.findITerm("QN").getNet()
            if previous is None:
                previous = odb.dbNet.create(block, f"{inst.getName()}.scan_q")
                inst.findITerm("QN").connect(previous)

        # Move the output port from its tie-off to the last flop
        scan_out, tie_net = port_net(block, f"scan_out[{chain}]")
        scan_out.disconnect()
        if tie_net is not None and tie_net.getITermCount() <= 1 and tie_net.getBTermCount() == 0:
            for iterm in list(tie_net.getITerms()):
                driver = iterm.getInst()
                odb.dbInst.destroy(driver)
            odb.dbNet.destroy(tie_net)
        scan_out.connect(previous)
        lengths.append(len(members))
        print(f"scan: chain {chain} has {len(members)} flops")
    return lengths


def main():
    step, source, target, settings_path = sys.argv[1:5]
    with open(settings_path) as handle:
        settings = json.load(handle)["scan"]
    tech, design, block = load(source)
    if step == "swap":
        swap(block)
    elif step == "stitch":
        stitch(block, settings["chains"], settings["band_um"] * block.getDbUnitsPerMicron())
    else:
        sys.exit(f"scan: unknown step {step}")
    design.writeDb(target)


if __name__ == "__main__":
    main()
