import os
import struct
import zlib

import numpy
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['TOP_FLOW_DIR']}/load.tcl")
block = design.getBlock()
die = block.getDieArea()
scale = 0.25 * block.getDbUnitsPerMicron()          # four pixels a micron
width = int(die.dx() / scale) + 1
height = int(die.dy() / scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

colours = {
    "engine": (200, 200, 210), "blockage": (240, 225, 200), "flop": (40, 90, 200), "buffer": (230, 170, 0),
    "logic": (40, 160, 80), "tap": (150, 150, 150), "htree": (220, 30, 30), "pin": (0, 0, 0),
    "VDD": (200, 60, 60), "VSS": (60, 60, 200),
}


def fill(x1, y1, x2, y2, colour, outline=False):
    a, b = int((x1 - die.xMin()) / scale), int((x2 - die.xMin()) / scale)
    c, d = int((y1 - die.yMin()) / scale), int((y2 - die.yMin()) / scale)
    a, c = max(a, 0), max(c, 0)
    b, d = min(max(b, a + 1), width), min(max(d, c + 1), height)
    rows = slice(height - d, height - c)
    if outline:
        image[height - d:height - c, a] = colour
        image[height - d:height - c, b - 1] = colour
        image[height - d, a:b] = colour
        image[height - c - 1, a:b] = colour
    else:
        image[rows, a:b] = colour


# FLOORPLAN
for blockage in block.getBlockages():
    box = blockage.getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colours["blockage"])
for inst in block.getInsts():
    box = inst.getBBox()
    master = inst.getMaster()
    if master.isBlock():
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colours["engine"])
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (90, 90, 100), outline=True)

# CELLS
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = master.getName()
    if name.startswith("TAPCELL"):
        kind = "tap"
    elif name.startswith(("DFF", "SDF")):
        kind = "flop"
    elif name.startswith(("BUF", "INV")):
        kind = "buffer"
    else:
        kind = "logic"
    box = inst.getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colours[kind])

# H-TREE CORRIDOR
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colours["htree"])

# ROUTED WIRES
# Once routed, the M6 and M7 wires are drawn over the cells, and the H-tree's nets on top of them.
tree_nets = {"clk", "htree_bar"}
upper = {"M6": (150, 110, 200), "M7": (90, 170, 190)}
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for pass_number in (0, 1):
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or (net.getName() in tree_nets) != bool(pass_number):
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                if pass_number:
                    fill(shape.xMin() - scale, shape.yMin() - scale, shape.xMax() + scale, shape.yMax() + scale,
                         colours["htree"])
                elif layer in upper:
                    fill(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), upper[layer])

# PINS
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        box = pin.getBBox()
        fill(box.xMin() - scale, box.yMin() - scale, box.xMax() + scale, box.yMax() + scale, colours["pin"])

# BUMPS
bumps = f"{os.environ['OUT_DIR']}/bumps.csv"
if os.path.exists(bumps):
    dbu = block.getDbUnitsPerMicron()
    for line in open(bumps).read().splitlines()[1:]:
        net, x, y, size = line.split(",")[:4]
        half = float(size) / 2
        fill((float(x) - half) * dbu, (float(y) - half) * dbu, (float(x) + half) * dbu, (float(y) + half) * dbu, colours[net], outline=True)

# PNG
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
       + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
open(os.environ["TOP_PICTURE"], "wb").write(png)
