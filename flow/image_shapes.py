# Shapes of a placed layout for its picture

import json
import sys

from openroad import Design, Tech

database_path, shapes_path = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
scale = 1.0 / block.getDbUnitsPerMicron()


def box(shape):
    return [shape.xMin() * scale, shape.yMin() * scale, shape.xMax() * scale, shape.yMax() * scale]


# Sort the instances into macros, flops, clock gates, buffers, taps and logic
shapes = {"die": [box(block.getDieArea())], "macro": [], "flop": [], "gate": [], "buffer": [], "tap": [], "logic": [],
          "strap": [], "pin": []}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if inst.getMaster().isBlock():
        kind = "macro"
    elif master.startswith(("SDF", "DFF")):
        kind = "flop"
    elif master.startswith("ICG"):
        kind = "gate"
    elif master.startswith(("BUF", "HB")):
        kind = "buffer"
    elif master.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "logic"
    shapes[kind].append(box(inst.getBBox()))

# Add the top straps and the signal pins
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            layer = wire.getTechLayer()
            if layer is not None and layer.getName() in ("M5", "M9"):
                shapes["strap"].append(box(wire))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for pin in bpin.getBoxes():
            shapes["pin"].append(box(pin))

with open(shapes_path, "w") as handle:
    json.dump(shapes, handle)
print(f"image: {sum(len(value) for value in shapes.values())} shapes")
