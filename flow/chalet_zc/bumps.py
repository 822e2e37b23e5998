import math
import os
import sys

import numpy
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['TOP_FLOW_DIR']}/load.tcl")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
out = os.environ["OUT_DIR"]
pad = 16.0                                # bump pad, um
pitch_limit = 40.0                        # largest distance between bumps of one rail, um
clearance = 20.0                          # least distance between pad centres, um


def um(value):
    return value / dbu


# SRAM GROUPS
# From the placed engine where it exists, else from the engine floorplan: staging pair at the west
# end, packed pair at the east end, metadata in the middle, all flush with the engine's outer edge.
def engine_srams():
    path = os.environ.get("TOP_ENGINE_ODB", "")
    if path and os.path.exists(path):
        engine_db = odb.dbDatabase.create()
        odb.read_db(engine_db, path)
        engine = engine_db.getChip().getBlock()
        origin = engine.getDieArea()
        scale = engine.getDbUnitsPerMicron()
        found = [(inst.getMaster().getName(), inst.getBBox()) for inst in engine.getInsts()
                 if inst.getMaster().getName().startswith("fakeram")]
        boxes = [(name, ((box.xMin() - origin.xMin()) / scale, (box.yMin() - origin.yMin()) / scale,
                         (box.xMax() - origin.xMin()) / scale, (box.yMax() - origin.yMin()) / scale)) for name, box in found]
        groups = []
        for name, box in sorted(boxes, key=lambda item: (item[0], item[1][0], item[1][1])):
            for group in groups:
                if group[0] == name and abs(group[1][0] - box[0]) < 1.0:
                    group[1] = (min(group[1][0], box[0]), min(group[1][1], box[1]), max(group[1][2], box[2]), max(group[1][3], box[3]))
                    break
            else:
                groups.append([name, box])
        return "engine database", [(name, box) for name, box in groups]
    sizes = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            if master.getName().startswith("fakeram7_"):
                sizes[master.getName()] = (um(master.getWidth()), um(master.getHeight()))
    engine = next(inst.getMaster() for inst in block.getInsts() if inst.getMaster().isBlock())
    width, height = um(engine.getWidth()), um(engine.getHeight())
    pair_width, ram_height = sizes["fakeram7_64x256"]
    meta_width, meta_height = sizes["fakeram7_128x64"]
    return "engine floorplan", [
        ("fakeram7_64x256", (0.0, height - 2 * ram_height, pair_width, height)),
        ("fakeram7_64x256", (width - pair_width, height - 2 * ram_height, width, height)),
        ("fakeram7_128x64", ((width - meta_width) / 2, height - meta_height, (width + meta_width) / 2, height)),
    ]


source, local_groups = engine_srams()
groups = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    transform = inst.getTransform()
    for name, (x1, y1, x2, y2) in local_groups:
        corners = []
        for x, y in ((x1, y1), (x2, y2)):
            point = odb.Point(int(round(x * dbu)), int(round(y * dbu)))
            transform.apply(point)
            corners.append((um(point.x()), um(point.y())))
        (ax, ay), (bx, by) = corners
        groups.append((inst.getName(), name, (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))))

# BUMPS
# A lattice of under 40 um on each rail, VSS offset by half a step in both axes, covers the die. Each
# SRAM group must have a pad of each rail over it. Where one is missing, the nearest bump of that
# rail moves onto the group, to the free spot nearest its middle.
width, height = um(die.xMax() - die.xMin()), um(die.yMax() - die.yMin())
edge = pad / 2
columns = math.ceil(width / (0.9 * pitch_limit))
rows = math.ceil(height / (0.9 * pitch_limit))
step_x, step_y = width / columns, height / rows
bumps = []
for i in range(columns):
    for j in range(rows):
        for net, offset in (("VDD", 0.25), ("VSS", 0.75)):
            bumps.append([net, step_x * (i + offset), step_y * (j + offset), "lattice"])


def over(bump, box):
    x1, y1, x2, y2 = box
    return x1 - edge < bump[1] < x2 + edge and y1 - edge < bump[2] < y2 + edge


problems = []
for engine, name, box in groups:
    for net in ("VDD", "VSS"):
        if any(b[0] == net and over(b, box) for b in bumps):
            continue
        x1, y1, x2, y2 = box
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        mover = min((b for b in bumps if b[0] == net and b[3] == "lattice"), key=lambda b: math.dist(b[1:3], (cx, cy)))
        spots = sorted(((x, y) for x in numpy.arange(max(x1, edge), min(x2, width - edge) + 0.01, 0.5)
                        for y in numpy.arange(max(y1, edge), min(y2, height - edge) + 0.01, 0.5)),
                       key=lambda p: math.dist(p, (cx, cy)))
        spot = next((p for p in spots if all(math.dist(p, b[1:3]) >= clearance for b in bumps if b is not mover)), None)
        if spot is None:
            problems.append(f"no room for a {net} pad over {engine} {name}")
            continue
        mover[1], mover[2], mover[3] = float(spot[0]), float(spot[1]), f"{engine} {name}"
bumps = [tuple(b) for b in bumps]
grid_x, grid_y = numpy.meshgrid(numpy.arange(0.0, width + 0.1, 2.0), numpy.arange(0.0, height + 0.1, 2.0))


def distances(net):
    found = numpy.array([(x, y) for n, x, y, _ in bumps if n == net])
    return numpy.min(numpy.hypot(grid_x[..., None] - found[:, 0], grid_y[..., None] - found[:, 1]), axis=-1)


# SPACING CHECK
for net in ("VDD", "VSS"):
    points = [(x, y) for n, x, y, _ in bumps if n == net]
    neighbour = max(min(math.dist(p, q) for q in points if q != p) for p in points)
    worst = float(distances(net).max())
    print(f"{net}: {len(points)} bumps, next bump of the rail at most {neighbour:.1f} um away, farthest die point {worst:.1f} um")
    if neighbour > pitch_limit or worst > pitch_limit:
        problems.append(f"{net} bumps are over {pitch_limit} um apart (farthest die point {worst:.1f} um)")
for first in range(len(bumps)):
    for second in range(first + 1, len(bumps)):
        if math.dist(bumps[first][1:3], bumps[second][1:3]) < clearance - 0.01:
            problems.append(f"pads at {bumps[first][1:3]} and {bumps[second][1:3]} are too close")
for engine, name, (x1, y1, x2, y2) in groups:
    for net in ("VDD", "VSS"):
        if not any(b[0] == net and over(b, (x1, y1, x2, y2)) for b in bumps):
            problems.append(f"no {net} pad over {engine} {name}")

# SOURCE POINTS
# Points on every M9 strap of the bump's net under its pad, at the pad's middle and 6 um either side.
m9 = db.getTech().findLayer("M9")
straps = {"VDD": [], "VSS": []}
for net in straps:
    for swire in block.findNet(net).getSWires():
        for box in swire.getWires():
            if box.getTechLayer() == m9 and not box.isVia():
                straps[net].append((um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))
points = {"VDD": [], "VSS": []}
for net, x, y, why in bumps:
    x, y = round(x, 3), round(y, 3)
    under = [s for s in straps[net] if s[2] > x - pad / 2 and s[0] < x + pad / 2]
    if not under:
        problems.append(f"{net} bump at ({x:.1f}, {y:.1f}) has no M9 strap under it")
    for x1, y1, x2, y2 in under:
        for dy in (-6.0, 0.0, 6.0):
            py = min(max(y + dy, y1), y2)
            points[net].append(("M9", round((x1 + x2) / 2, 3), round(py, 3)))
if problems:
    sys.exit("bump map: " + "; ".join(problems[:10]))

# SUPPLY PINS
# pdngen makes pins where its shapes reach the die edge. The die is fed at its bumps, so those go, and
# each net gets a pin on every M9 strap under each of its pads.
for net, sig_type in (("VDD", "POWER"), ("VSS", "GROUND")):
    old = block.findBTerm(net)
    if old is not None:
        odb.dbBTerm_destroy(old)
    bterm = odb.dbBTerm_create(block.findNet(net), net)
    bterm.setIoType("INOUT")
    bterm.setSigType(sig_type)
    bterm.setSpecial()
    for n, x, y, why in bumps:
        if n != net:
            continue
        for x1, y1, x2, y2 in straps[net]:
            if x2 > x - pad / 2 and x1 < x + pad / 2 and y2 > y - pad / 2 and y1 < y + pad / 2:
                pin = odb.dbBPin_create(bterm)
                pin.setPlacementStatus("FIRM")
                odb.dbBox_create(pin, m9, int(round(x1 * dbu)), int(round(max(y1, y - pad / 2) * dbu)),
                                 int(round(x2 * dbu)), int(round(min(y2, y + pad / 2) * dbu)))
design.evalTclString(f"source {os.environ['TOP_FLOW_DIR']}/checks.tcl")
design.evalTclString("check_supplies")
design.writeDb(f"{out}/2_5_bumps.odb")

# FILES
with open(f"{out}/bumps.csv", "w") as table:
    table.write("net,x_um,y_um,pad_um,reason\n")
    for net, x, y, why in sorted(bumps, key=lambda b: (b[0], b[2], b[1])):
        table.write(f"{net},{x:.3f},{y:.3f},{pad},{why}\n")
with open(f"{out}/power_sources.toml", "w") as toml:
    toml.write("# Generated by flow/chalet_zc/bumps.py. Refresh with make top-power-sources-update.\n")
    toml.write("[power]\n")
    for net in ("VDD", "VSS"):
        toml.write(f"sources.{net} = [\n" + ",\n".join(f'  ["{l}", {x}, {y}]' for l, x, y in points[net]) + "\n]\n")
with open(f"{os.environ['REPORT_DIR']}/bumps.txt", "w") as report:
    report.write(f"SRAM groups from the {source}\n")
    for engine, name, box in groups:
        cover = []
        for net in ("VDD", "VSS"):
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            bump = min((b for b in bumps if b[0] == net and over(b, box)), key=lambda b: math.dist(b[1:3], middle))
            cover.append(f"{net} ({bump[1]:.1f}, {bump[2]:.1f})")
        report.write(f"{engine} {name} ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}): {', '.join(cover)}\n")
    for net in ("VDD", "VSS"):
        report.write(f"{net}: {sum(1 for b in bumps if b[0] == net)} bumps, {len(points[net])} source points\n")
print(open(f"{os.environ['REPORT_DIR']}/bumps.txt").read())
