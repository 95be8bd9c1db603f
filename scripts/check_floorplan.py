# Floorplan and scan check of a placed partition
#
# Usage: openroad -python -exit scripts/check_floorplan.py DATABASE SETTINGS
# SETTINGS is a level's flow settings, or a case file {"base": SETTINGS, "set": {"dotted.key": value}}.

import json
import sys
from fnmatch import fnmatchcase

import odb
from openroad import Design, Tech

EDGE_LAYERS = {"bottom": "vertical", "top": "vertical", "left": "horizontal", "right": "horizontal"}
PINS_WEST = {"R0", "MX"}
UTILIZATION_SLACK = (0.02, 0.12)

failures = 0


def report(name, passed, figure):
    global failures
    print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {figure}")
    if not passed:
        failures += 1


def load_settings(path):
    with open(path) as handle:
        settings = json.load(handle)
    if "base" not in settings:
        return settings
    with open(settings["base"]) as handle:
        base = json.load(handle)
    for dotted, value in settings["set"].items():
        keys = dotted.split(".")
        node = base
        for key in keys[:-1]:
            node = node[int(key)] if isinstance(node, list) else node[key]
        last = keys[-1]
        if isinstance(node, list):
            node[int(last)] = value
        else:
            node[last] = value
    return base


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def is_filler(master):
    name = master.getName()
    return name.startswith(("TAPCELL", "FILLER", "DECAP"))


def check_utilization(block, plan):
    dbu = block.getDbUnitsPerMicron()
    rows = sum(row.getBBox().area() for row in block.getRows()) / dbu / dbu
    cells = sum(
        inst.getMaster().getWidth() * inst.getMaster().getHeight()
        for inst in block.getInsts()
        if not inst.getMaster().isBlock() and not is_filler(inst.getMaster())
    ) / dbu / dbu
    target = plan["utilization"]
    measured = cells / rows
    low, high = target - UTILIZATION_SLACK[0], target + UTILIZATION_SLACK[1]
    report("utilization", low <= measured <= high,
           f"{100 * measured:.1f}% of {rows:.0f} um2 of rows (target {100 * target:.0f}%, "
           f"allowed {100 * low:.0f} to {100 * high:.0f}% after repair)")


def check_macros(block, plan):
    dbu = block.getDbUnitsPerMicron()
    halo_x, halo_y = (round(value * dbu) for value in plan["halo_um"])
    expected = {}
    for column in plan["columns"]:
        for name in column.get("instances", []):
            expected[name] = column["orient"]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report("macro count", len(macros) == len(expected), f"{len(macros)} placed, {len(expected)} planned")
    core = block.getCoreArea()
    cells = [
        (other.getName(), rect(other.getBBox())) for other in block.getInsts()
        if not other.getMaster().isBlock() and not is_filler(other.getMaster()) and other.isPlaced()
    ]
    for inst in macros:
        name = inst.getName()
        orient = inst.getOrient()
        box = rect(inst.getBBox())
        inside = core.xMin() <= box.xMin() and core.yMin() <= box.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        report(f"macro {name} orientation", orient == expected.get(name),
               f"{orient}, planned {expected.get(name, 'none')}")
        report(f"macro {name} place", inside and fixed,
               f"({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f}) {inst.getPlacementStatus()}, "
               f"{'inside' if inside else 'outside'} the core")

        # Keep-out on the pin side and above and below
        west = orient in PINS_WEST
        keep_out = odb.Rect(box.xMin() - (halo_x if west else 0), box.yMin() - halo_y,
                            box.xMax() + (0 if west else halo_x), box.yMax() + halo_y)
        intruders = [
            name for name, cell in cells
            if cell.xMax() > keep_out.xMin() and cell.xMin() < keep_out.xMax()
            and cell.yMax() > keep_out.yMin() and cell.yMin() < keep_out.yMax()
        ]
        report(f"macro {name} keep-out", not intruders,
               f"{len(intruders)} cells within {halo_x / dbu:.2f} x {halo_y / dbu:.2f} um"
               + (f" (first {intruders[0]})" if intruders else ""))


def port_matches(name, group):
    base = name.split("[")[0]
    if not any(fnmatchcase(name, pattern) or fnmatchcase(base, pattern) for pattern in group["ports"]):
        return False
    if "bits" in group:
        if "[" not in name:
            return False
        bit = int(name.split("[")[1].rstrip("]"))
        return group["bits"][0] <= bit <= group["bits"][1]
    return True


def check_pins(block, pins):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    layers = pins["layers"]
    wrong_edge = []
    wrong_span = []
    wrong_layer = []
    unplaced = []
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        group = next((group for group in pins["groups"] if port_matches(name, group)), None)
        if group is None:
            unplaced.append(name)
            continue
        bpins = list(bterm.getBPins())
        if not bpins:
            unplaced.append(name)
            continue
        counted += 1
        edge = group["edge"]
        for bpin in bpins:
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                on_edge = {
                    "bottom": box.yMin() == die.yMin(),
                    "top": box.yMax() == die.yMax(),
                    "left": box.xMin() == die.xMin(),
                    "right": box.xMax() == die.xMax(),
                }[edge]
                along = (box.xMin() + box.xMax()) / 2 if edge in ("bottom", "top") else (box.yMin() + box.yMax()) / 2
                length = die.dx() if edge in ("bottom", "top") else die.dy()
                low, high = (fraction * length for fraction in group["span"])
                if not on_edge:
                    wrong_edge.append(name)
                elif not low - dbu <= along <= high + dbu:
                    wrong_span.append(name)
                if layer != layers[EDGE_LAYERS[edge]]:
                    wrong_layer.append(f"{name} on {layer}")
    report("pins placed", not unplaced, f"{counted} placed" + (f", {len(unplaced)} not (first {unplaced[0]})" if unplaced else ""))
    report("pin sides", not wrong_edge, f"{len(wrong_edge)} off their edge" + (f" (first {wrong_edge[0]})" if wrong_edge else ""))
    report("pin spans", not wrong_span, f"{len(wrong_span)} outside their span" + (f" (first {wrong_span[0]})" if wrong_span else ""))
    report("pin layers", not wrong_layer,
           f"{len(wrong_layer)} on another layer than {layers['horizontal']}/{layers['vertical']}"
           + (f" (first {wrong_layer[0]})" if wrong_layer else ""))


def check_layers(block, route):
    tech = block.getDataBase().getTech()
    high = tech.findLayer(route["layers"][1]).getRoutingLevel()
    above = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > high:
                    above.add(layer.getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > high:
                    above.add(layer.getName())
    report("routing layers", not above,
           f"pins and grid within {route['layers'][0]}-{route['layers'][1]}"
           + (f", found {', '.join(sorted(above))}" if above else ""))


def follow(net, flops):
    """The scan inputs and ports that a net reaches through buffers and inverters."""
    inputs = []
    ports = []
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in visited:
            continue
        visited.add(net.getId())
        ports.extend(bterm.getName() for bterm in net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getName() in flops:
                inputs.append(inst)
            elif inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
                pending.extend(other.getNet() for other in inst.getITerms() if other.isOutputSignal())
    return inputs, ports


def check_chains(block, scan):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    report("scan flops", not plain and flops, f"{len(flops)} scan flops, {len(plain)} plain flops")
    seen = set()
    lengths = []
    broken = []
    for chain in range(scan["chains"]):
        start = block.findBTerm(f"scan_in[{chain}]")
        if start is None:
            broken.append(f"chain {chain} has no scan_in port")
            continue
        net = start.getNet()
        length = 0
        while True:
            inputs, ports = follow(net, flops)
            if not inputs and f"scan_out[{chain}]" in ports and length:
                lengths.append(length)
                break
            if len(inputs) != 1 or inputs[0].getName() in seen:
                broken.append(f"chain {chain} breaks after {length} flops")
                break
            seen.add(inputs[0].getName())
            length += 1
            net = inputs[0].findITerm("QN").getNet()
    report("chain count", len(lengths) == scan["chains"] and not broken,
           f"{len(lengths)} of {scan['chains']} traced" + (f", {broken[0]}" if broken else ""))
    if lengths:
        report("chain lengths", max(lengths) <= scan["max_length"] and max(lengths) - min(lengths) <= 1,
               f"{min(lengths)} to {max(lengths)} flops (at most {scan['max_length']}, balanced within 1)")
    report("chain coverage", len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops in chains")


def main():
    database_path, settings_path = sys.argv[1:3]
    settings = load_settings(settings_path)
    print(f"check_floorplan: {database_path} against {settings_path}")
    tech = Tech()
    design = Design(tech)
    design.readDb(database_path)
    block = design.getBlock()
    check_utilization(block, settings["floorplan"])
    check_macros(block, settings["floorplan"])
    check_pins(block, settings["pins"])
    check_layers(block, settings["route"])
    check_chains(block, settings["scan"])
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
