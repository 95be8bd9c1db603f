# List the signal nets to route afresh around the violations that a routing round of the hold stage left
# Usage: openroad -python -exit flow/hold_neighbours.py UNROUTED_DB DRC_REPORT DISTANCE_UM LIST_FILE
# Reads the router's violation report, and appends to LIST_FILE each signal net that a violation
# names, and each signal net with a wire within DISTANCE_UM of a violation in the unrouted database
# (the hold stage's 5_4_hold_eco.odb), that the list does not hold yet. Clock nets are left as they
# are. Prints the number of nets added; stops on any line of the report that it cannot read.

import re
import sys

import odb

database_path, report_path, distance_text, list_path = sys.argv[1:]
distance = float(distance_text)

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
to_dbu = block.getDbUnitsPerMicron()

# Read the violations: a type line, a sources line and a box line each
type_line = re.compile(r"^violation type: (.+)$")
sources_line = re.compile(r"^\tsrcs:((?: \S+)*)$")
box_line = re.compile(r"^\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
named = []
boxes = []
with open(report_path) as handle:
    lines = handle.read().splitlines()
index = 0
while index < len(lines):
    if lines[index] == "":
        index += 1
        continue
    block_lines = lines[index:index + 3]
    if len(block_lines) < 3 or not type_line.match(block_lines[0]):
        sys.exit(f"hold_neighbours: cannot read line {index + 1} of {report_path}: {lines[index]!r}")
    sources = sources_line.match(block_lines[1])
    box = box_line.match(block_lines[2])
    if not sources or not box:
        sys.exit(f"hold_neighbours: cannot read the violation at line {index + 1} of {report_path}")
    for source in sources.group(1).split():
        kind, _, name = source.partition(":")
        if kind == "net":
            named.append(name)
        elif kind not in ("inst", "obs", "pin", "bterm", "iterm", "blockage"):
            sys.exit(f"hold_neighbours: unknown source {source!r} at line {index + 2} of {report_path}")
    x0, y0, x1, y1 = (float(value) for value in box.groups()[:4])
    boxes.append((round((x0 - distance) * to_dbu), round((y0 - distance) * to_dbu),
                  round((x1 + distance) * to_dbu), round((y1 + distance) * to_dbu)))
    index += 3
if not boxes:
    sys.exit(f"hold_neighbours: no violation in {report_path}")


def near(xa, ya, xb, yb):
    low_x, high_x, low_y, high_y = min(xa, xb), max(xa, xb), min(ya, yb), max(ya, yb)
    return any(low_x <= bx1 and high_x >= bx0 and low_y <= by1 and high_y >= by0
               for bx0, by0, bx1, by1 in boxes)


def wire_near(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return False
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            start = previous if previous is not None else (x, y)
            if near(start[0], start[1], x, y):
                return True
            previous = (x, y)


chosen = []
for name in named:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"hold_neighbours: no net {name} of {report_path}")
    if net.getSigType() == "SIGNAL" and not net.isSpecial() and name not in chosen:
        chosen.append(name)
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.isSpecial() or net.getName() in chosen:
        continue
    wire = net.getWire()
    if wire is not None and wire_near(wire):
        chosen.append(net.getName())

listed = []
try:
    with open(list_path) as handle:
        listed = handle.read().split("\n")
except FileNotFoundError:
    pass
added = [name for name in chosen if name not in listed]
with open(list_path, "a") as handle:
    for name in added:
        handle.write(name + "\n")
print(f"hold_neighbours: {len(boxes)} violations, {len(chosen)} signal nets named or within "
      f"{distance} um, {len(added)} added to {list_path}")
