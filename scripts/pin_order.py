# Pin order along the die edges
#
# Usage: openroad -python -exit scripts/pin_order.py DATABASE CSV SUMMARY [--unplace PIN]

import argparse
import re
import sys

import odb
from openroad import Design, Tech

# Edges in compass terms, each read from its low end: north and south from west to east, west and
# east from south to north
EDGES = ("north", "east", "south", "west")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def fail(reason):
    print(f"pin_order: FAIL ({reason})")
    sys.exit(1)


def edge_of(box, die):
    touching = []
    if box.yMax() == die.yMax():
        touching.append("north")
    if box.xMax() == die.xMax():
        touching.append("east")
    if box.yMin() == die.yMin():
        touching.append("south")
    if box.xMin() == die.xMin():
        touching.append("west")
    return touching


def collect(block):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    edges = {edge: [] for edge in EDGES}
    supplies = []
    unplaced = []
    off_edge = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        bpins = list(bterm.getBPins())
        placed = [bpin for bpin in bpins if bpin.getPlacementStatus() not in ("NONE", "UNPLACED")]
        boxes = [box for bpin in placed for box in bpin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue

        # Keep supply pins out of the edge order, since their straps cross the block
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = sorted({box.getTechLayer().getName() for box in boxes})
            supplies.append((name, bterm.getSigType().lower(), len(boxes), layers))
            continue

        on_edge = [(edge, box) for box in boxes for edge in edge_of(box, die)]
        if not on_edge:
            off_edge.append(name)
            continue
        edge = on_edge[0][0]
        shapes = [box for side, box in on_edge if side == edge]
        x = sum((box.xMin() + box.xMax()) / 2 for box in shapes) / len(shapes) / dbu
        y = sum((box.yMin() + box.yMax()) / 2 for box in shapes) / len(shapes) / dbu
        layer = "/".join(sorted({box.getTechLayer().getName() for box in shapes}))
        edges[edge].append({"name": name, "direction": bterm.getIoType().lower(), "layer": layer, "x": x, "y": y})
    for edge, pins in edges.items():
        along = "x" if edge in ("north", "south") else "y"
        pins.sort(key=lambda pin: (pin[along], pin["name"]))
    return edges, supplies, unplaced, off_edge


# Group the pins of an edge into runs of one bus whose bits step by one
def runs(pins):
    groups = []
    for pin in pins:
        match = BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        last = groups[-1] if groups else None
        if (last and bit is not None and last["base"] == base and last["last"] is not None
                and bit - last["last"] in ((last["step"],) if last["step"] else (1, -1))):
            last["step"] = bit - last["last"]
            last["last"] = bit
            last["pins"].append(pin)
            continue
        groups.append({"base": base, "first": bit, "last": bit, "step": 0, "pins": [pin]})
    return groups


def summary_lines(edges, supplies):
    lines = []
    for edge in EDGES:
        pins = edges[edge]
        along = "x" if edge in ("north", "south") else "y"
        order = "west to east" if along == "x" else "south to north"
        layers = ", ".join(sorted({pin["layer"] for pin in pins})) or "none"
        lines.append(f"{edge}: {len(pins)} pins, {order}, on {layers}")
        for group in runs(pins):
            pins_in_run = group["pins"]
            if group["first"] is None:
                name = group["base"]
            elif len(pins_in_run) == 1:
                name = f"{group['base']}[{group['first']}]"
            else:
                name = f"{group['base']}[{group['first']}:{group['last']}]"
            start, end = pins_in_run[0][along], pins_in_run[-1][along]
            span = f"{along} {start:.3f}" + (f" to {end:.3f}" if len(pins_in_run) > 1 else "")
            layer = "/".join(sorted({pin["layer"] for pin in pins_in_run}))
            lines.append(f"  {name:<28} {len(pins_in_run):>4}  {layer:<6} {span} um")
    for name, kind, shapes, layers in supplies:
        lines.append(f"supply {name}: {kind}, {shapes} shapes on {', '.join(layers)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of each die edge")
    parser.add_argument("database")
    parser.add_argument("csv")
    parser.add_argument("summary")
    parser.add_argument("--unplace", metavar="PIN",
                        help="remove the pin's shapes after reading, for the check on bad inputs")
    arguments = parser.parse_args()
    database_path, csv_path, summary_path = arguments.database, arguments.csv, arguments.summary
    unplace = arguments.unplace
    print(f"pin_order: reading {database_path}")

    # Read the database
    # Keep the technology referenced while the design lives, since readDb crashes on a freed one.
    tech = Tech()
    design = Design(tech)
    try:
        design.readDb(database_path)
    except Exception as error:
        fail(f"cannot read {database_path}: {error}")
    block = design.getBlock()
    if block is None:
        fail(f"{database_path} holds no block")

    # Take one pin's shapes away
    if unplace:
        bterm = block.findBTerm(unplace)
        if bterm is None:
            fail(f"no pin {unplace} to unplace")
        for bpin in list(bterm.getBPins()):
            odb.dbBPin.destroy(bpin)
        print(f"pin_order: {unplace} unplaced for the check on bad inputs")

    edges, supplies, unplaced, off_edge = collect(block)
    for name in unplaced[:10]:
        print(f"pin_order: FAIL {name} has no placement")
    for name in off_edge[:10]:
        print(f"pin_order: FAIL {name} touches no die edge")
    if unplaced or off_edge:
        fail(f"pins unplaced {len(unplaced)}, off the die edges {len(off_edge)}")

    # Write one row per pin, edge by edge
    with open(csv_path, "w") as handle:
        handle.write("edge,position,pin,direction,layer,x_um,y_um\n")
        for edge in EDGES:
            for position, pin in enumerate(edges[edge], 1):
                handle.write(f"{edge},{position},{pin['name']},{pin['direction']},{pin['layer']},"
                             f"{pin['x']:.3f},{pin['y']:.3f}\n")

    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    lines = [f"{block.getName()}: die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um"] + summary_lines(edges, supplies)
    with open(summary_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    count = sum(len(pins) for pins in edges.values())
    print(f"pin_order: PASS ({count} pins on {sum(1 for pins in edges.values() if pins)} of 4 edges, "
          f"written to {csv_path} and {summary_path})")


if __name__ == "__main__":
    main()
