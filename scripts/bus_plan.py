# Bus plan from the routed top and the flat timing

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

import odb

REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
FLOP = re.compile(r"^(S?DFF|SDF)")
DATA_IN = {"D"}
DATA_OUT = {"Q", "QN"}

# Buses between registers: title, the side that owns the pins, and the pin or port prefixes
BUSES = (
    [(f"u_bank{bank} command and write data", f"u_bank{bank}", ("cmd_",)) for bank in range(4)]
    + [(f"u_bank{bank} return", f"u_bank{bank}", ("rsp_",)) for bank in range(4)]
    + [
        ("Lookups from the front end to u_tag", "u_tag", ("lk_",)),
        ("Commands and snoops from u_tag to the hub", "u_tag", ("tc_", "ts_")),
        ("Events from the hub to u_tag", "u_tag", ("hs_", "hf_", "hc_")),
        ("I/O port", "port", ("io_",)),
        ("CPU port", "port", ("cpu_",)),
        ("Snoop port", "port", ("snp_",)),
        ("Memory port", "port", ("mem_",)),
        ("South fabric link", "port", ("fab_s_",)),
        ("North fabric link", "port", ("fab_n_",)),
    ]
)


def log(message):
    print(f"bus_plan: {message}", flush=True)


def fail(message):
    log(message)
    print("CHECK bus-plan none FAIL", flush=True)
    sys.exit(1)


def read_slacks(paths, column):
    """Return {(side, bit): worst slack in ns} over the boundary tables of the flat timing."""
    slacks = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing {path}")
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            fail(f"{path} is empty")
        for row in rows:
            if row[column] == "-":
                continue
            side = row["group"].split("/")[0]
            key = (side, row["bit"])
            value = float(row[column])
            slacks[key] = min(value, slacks.get(key, value))
    return slacks


def is_repeater(inst):
    return REPEATER.match(inst.getMaster().getName()) is not None


def is_flop(inst):
    return FLOP.match(inst.getMaster().getName()) is not None


def pins(inst, names):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() in names and iterm.getNet() is not None]


def fed_by_register(inst):
    """Whether the flop's data input comes through repeaters alone from a register, a port or a partition."""
    pending = [iterm.getNet() for iterm in pins(inst, DATA_IN)]
    while pending:
        net = pending.pop()
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            continue
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            driver = iterm.getInst()
            if is_repeater(driver):
                pending.extend(iterm.getNet() for iterm in driver.getITerms()
                               if iterm.isInputSignal() and iterm.getNet() is not None)
            elif not (driver.getMaster().isBlock() or is_flop(driver)):
                return False
    return True


def feeds_registers(inst):
    """Whether the flop's output reaches, through repeaters alone, only registers, ports and partitions."""
    pending = [iterm.getNet() for iterm in pins(inst, DATA_OUT)]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            if is_repeater(load):
                pending.extend(iterm.getNet() for iterm in load.getITerms()
                               if iterm.isOutputSignal() and iterm.getNet() is not None)
            elif not (load.getMaster().isBlock() or is_flop(load)):
                return False
    return True


class Trace:
    """The top-level nets, repeaters and stations behind one boundary bit, up to its end register."""

    def __init__(self, net, forward):
        self.layers = Counter()
        self.repeaters = 0
        self.stations = 0
        self.seen = set()
        self.follow(net, forward)

    def follow(self, net, forward):
        pending = [net]
        while pending:
            net = pending.pop()
            if net is None or net.getId() in self.seen:
                continue
            self.seen.add(net.getId())
            self.measure(net)
            for iterm in net.getITerms():
                if not (iterm.isInputSignal() if forward else iterm.isOutputSignal()):
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if inst.getMaster().isBlock():
                    continue
                if is_repeater(inst):
                    self.repeaters += 1
                    pending.extend(self.across(inst, forward, None))
                elif is_flop(inst) and pin in (DATA_IN if forward else DATA_OUT) \
                        and fed_by_register(inst) and feeds_registers(inst):
                    # A station only passes the bus on: register or port before it, registers or ports after it.
                    self.stations += 1
                    pending.extend(self.across(inst, forward, DATA_OUT if forward else DATA_IN))

    @staticmethod
    def across(inst, forward, names):
        nets = []
        for iterm in inst.getITerms():
            if names is not None and iterm.getMTerm().getName() not in names:
                continue
            if (iterm.isOutputSignal() if forward else iterm.isInputSignal()) and iterm.getNet() is not None:
                nets.append(iterm.getNet())
        return nets

    def measure(self, net):
        """Add the net's routed length on each layer, from its wires, else from its route guides."""
        wire = net.getWire()
        if wire is None:
            for guide in net.getGuides():
                box = guide.getBox()
                self.layers[(guide.getLayer().getName(), "guide")] += max(box.dx(), box.dy())
            return
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        last = None
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                             odb.dbWireDecoder.VWIRE):
                last = None
            elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if operation == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                layer = decoder.getLayer().getName()
                if last is not None and last[0] == layer:
                    self.layers[(layer, "wire")] += abs(point[0] - last[1][0]) + abs(point[1] - last[1][1])
                last = (layer, point[:2])
            elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                if last is not None:
                    last = (decoder.getLayer().getName(), last[1])


def bus_bits(block, side, prefixes):
    """Yield (bit name, starting net, forward) for every signal bit of a bus."""
    if side == "port":
        for bterm in block.getBTerms():
            name = bterm.getName()
            if name.startswith(prefixes) and bterm.getNet() is not None:
                yield name, bterm.getNet(), bterm.getIoType() == "INPUT"
        return
    inst = block.findInst(side)
    if inst is None:
        fail(f"the top has no instance {side}")
    for iterm in inst.getITerms():
        name = iterm.getMTerm().getName()
        if name.startswith(prefixes) and iterm.getNet() is not None and iterm.getMTerm().getSigType() == "SIGNAL":
            yield name, iterm.getNet(), iterm.isOutputSignal()


def layer_text(layers):
    total = sum(layers.values())
    if not total:
        return None
    names = Counter()
    for (layer, _), length in layers.items():
        names[layer] += length
    text = ", ".join(f"{layer} {100 * length / total:.0f}%" for layer, length in names.most_common()
                     if length / total >= 0.01)
    if any(kind == "guide" for _, kind in layers):
        text += " (route guides)"
    return text


def main():
    parser = argparse.ArgumentParser(description="Write the bus plan from the routed top and the flat timing")
    parser.add_argument("--database", required=True)
    parser.add_argument("--setup", nargs="+", required=True, help="boundary tables of the slow corner")
    parser.add_argument("--hold", nargs="+", required=True, help="boundary tables of every corner")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    setup = read_slacks(args.setup, "setup_ns")
    hold = read_slacks(args.hold, "hold_ns")
    log(f"{len(setup)} bits with setup slack, {len(hold)} with hold slack")

    if not Path(args.database).is_file():
        fail(f"missing {args.database}")
    log(f"reading {args.database}")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    rows = []
    for title, side, prefixes in BUSES:
        width = 0
        layers = Counter()
        repeaters = 0
        stations = Counter()
        setup_slacks = []
        hold_slacks = []
        for bit, net, forward in bus_bits(block, side, prefixes):
            width += 1
            trace = Trace(net, forward)
            layers.update(trace.layers)
            repeaters += trace.repeaters
            stations[trace.stations] += 1
            for slacks, found in ((setup, setup_slacks), (hold, hold_slacks)):
                keys = [(side, bit)] + ([("link", bit)] if side == "port" and bit.startswith("fab_") else [])
                found.extend(slacks[key] for key in keys if key in slacks)
        if not width:
            fail(f"{title}: no pins in {args.database}")
        if not setup_slacks or not hold_slacks:
            fail(f"{title} has no flat slack")
        low, high = min(stations), max(stations)
        row = {
            "title": title,
            "width": width,
            "layers": layer_text(layers),
            "length": sum(layers.values()) / units / 1000,
            "stations": str(low) if low == high else f"{low} to {high}",
            "repeaters": repeaters,
            "setup": min(setup_slacks),
            "hold": min(hold_slacks),
        }
        rows.append(row)
        log(f"{title}: {width} bits, {row['layers'] or 'no routing'}, {row['length']:.1f} mm, "
            f"stations {row['stations']}, {repeaters} repeaters, "
            f"setup {row['setup']:.3f} ns, hold {row['hold']:.3f} ns")

    unrouted = [row["title"] for row in rows if row["layers"] is None]
    if unrouted:
        fail(f"no routing in {args.database} for {', '.join(unrouted)}")
    write_document(args, rows)
    failing = [row for row in rows if row["setup"] < 0 or row["hold"] < 0]
    worst = min(min(row["setup"], row["hold"]) for row in rows)
    for row in failing:
        log(f"{row['title']} fails flat: setup {row['setup']:.3f} ns, hold {row['hold']:.3f} ns")
    print(f"CHECK bus-plan {worst:.4f} {'FAIL' if failing else 'PASS'}", flush=True)
    sys.exit(1 if failing else 0)


def write_document(args, rows):
    header = ("Bus", "Width", "Layers", "Length (mm)", "Stations", "Repeaters", "Setup slack (ns)", "Hold slack (ns)")
    cells = [header] + [
        (row["title"], str(row["width"]), row["layers"], f"{row['length']:.1f}", row["stations"],
         str(row["repeaters"]), f"{row['setup']:.3f}", f"{row['hold']:.3f}")
        for row in rows
    ]
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    table += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in cells[1:]]
    table.append(rule)

    failing = [row for row in rows if row["setup"] < 0 or row["hold"] < 0]
    if failing:
        verdict = "These buses fail in the flat analysis:\n\n" + "\n".join(
            f"- {row['title']}: setup {row['setup']:.3f} ns, hold {row['hold']:.3f} ns" for row in failing)
    else:
        verdict = "Every bus meets setup and hold in the flat analysis."
    newline = "\n"
    text = f"""Bus plan
========

.. This file is generated by scripts/bus_plan.py (make bus-plan). Do not edit it by hand.

The slice moves data between its registers on the buses below. Each bank has a
command and write-data bus from the hub and a return bus back to it. u_tag
takes lookups from the front end, sends commands and snoops to the hub and
takes events back from it. The port buses run between the die edge and the
port registers, and each fabric link crosses the die through its two stages.

Measured figures
----------------

The width counts every signal bit of the bus in both directions. The layers
give each routing layer's share of the bus's top-level wire, and the length is
that wire's total, repeater nets included. Stations are the register stages
that only pass the bus on between its end registers. A port register that
feeds logic is the bus's end register at the die edge and is not counted.
Repeaters are the buffers and inverters on the bus, hold buffers included.
The slacks are the worst of any path through the bus in the flat analysis of
the whole slice with extracted parasitics, in the functional mode: setup at
the slow corner, hold at the slow and the fast corner.

{newline.join(table)}

{verdict}

Sources
-------

You can regenerate this file with ``make bus-plan`` after ``make flat-timing``
on a routed top. It reads these files:

- routed top database: ``{args.database}``
- setup: {", ".join(f"``{path}``" for path in args.setup)}
- hold: {", ".join(f"``{path}``" for path in args.hold)}
"""
    Path(args.output).write_text(text)
    log(f"wrote {args.output}")


if __name__ == "__main__":
    main()
