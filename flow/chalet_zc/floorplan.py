import math
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['TOP_FLOW_DIR']}/load.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
out = os.environ["OUT_DIR"]
report = open(f"{os.environ['REPORT_DIR']}/floorplan.txt", "w")


def um(value):
    return value / dbu


def snap(value, grid):
    return int(round(value / grid)) * grid


def log(text):
    print(text)
    report.write(text + "\n")


# ENGINES AND SPINE
engines = {}
spine_area = 0
spine_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        engines[inst.getName()] = inst
    else:
        spine_area += master.getWidth() * master.getHeight()
        spine_cells += 1
names = [f"u_engine{index}" for index in range(4)]
if sorted(engines) != names:
    sys.exit(f"expected engine instances {names}, found {sorted(engines)}")
masters = {engines[name].getMaster().getName() for name in names}
if len(masters) != 1:
    sys.exit(f"engines use several masters: {masters}")
master = engines[names[0]].getMaster()
engine_width = master.getWidth()
engine_height = master.getHeight()
spine_area_um2 = spine_area / dbu / dbu

# SIZES
site = next(s for lib in design.getDb().getLibs() for s in lib.getSites() if s.getName() == os.environ["SITE"])
site_width = site.getWidth()
row_height = site.getHeight()
m5_pitch = design.getDb().getTech().findLayer("M5").getPitch()
x_grid = site_width * m5_pitch // math.gcd(site_width, m5_pitch)
utilization = float(os.environ.get("TOP_BAND_UTILIZATION", "0.53"))
channel = snap(int(float(os.environ.get("TOP_CHANNEL_UM", "12")) * dbu), m5_pitch)
port_block = snap(int(float(os.environ.get("TOP_PORT_BLOCK_UM", "20")) * dbu), x_grid)
band_length = 2 * engine_width + channel
band_by_area = math.ceil(spine_area / utilization / band_length / row_height) * row_height
# About 1,240 nets cross the middle of the band from west to east. The first global route overflowed
# on M2, M4 and M6 with the band at its cell-area height, so the band keeps a floor set by routing.
band_floor = math.ceil(float(os.environ.get("TOP_BAND_MIN_UM", "0")) * dbu / row_height) * row_height
band_height = max(band_by_area, band_floor)
engine_rows = math.ceil(engine_height / row_height) * row_height
die_width = 2 * port_block + band_length
die_height = 2 * engine_rows + band_height
log(f"spine cells {spine_cells}, cell area {spine_area_um2:.1f} um2")
log(f"engine outline {um(engine_width):.3f} x {um(engine_height):.3f} um")
log(f"band {um(band_length):.3f} um long, {um(band_by_area):.3f} um high at {utilization:.0%} of its area, "
    f"{um(band_height):.3f} um with the routing floor, port blocks {um(port_block):.3f} um wide")
log(f"die {um(die_width):.3f} x {um(die_height):.3f} um")

# DIE AND ROWS
# The rows stop one row short of the north and south edges, so that no rail lies on the die edge.
design.evalTclString(
    f"initialize_floorplan -site {os.environ['SITE']} -die_area {{0 0 {um(die_width)} {um(die_height)}}} "
    f"-core_area {{0 {um(row_height)} {um(die_width)} {um(die_height - row_height)}}}"
)
design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# MACROS
# South engines are mirrored so that every engine's pins face the band and keep their west-to-east order.
band_bottom = engine_rows
band_top = engine_rows + band_height
west_x = port_block
east_x = port_block + engine_width + channel
places = {
    "u_engine0": (west_x, band_top, "R0"),
    "u_engine1": (east_x, band_top, "R0"),
    "u_engine2": (west_x, band_bottom - engine_height, "MX"),
    "u_engine3": (east_x, band_bottom - engine_height, "MX"),
}
for name, (x, y, orient) in places.items():
    inst = engines[name]
    inst.setOrient(orient)
    inst.setLocation(x, y)
    box = inst.getBBox()
    inst.setLocation(2 * x - box.xMin(), 2 * y - box.yMin())
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    log(f"{name} {orient} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}) to ({um(box.xMax()):.3f}, {um(box.yMax()):.3f})")

# MACRO CHECKS
die = block.getDieArea()
grid = design.getDb().getTech().getManufacturingGrid()
problems = []
boxes = {name: engines[name].getBBox() for name in names}
for name, box in boxes.items():
    if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
        problems.append(f"{name} leaves the die")
    if box.xMin() % grid or box.yMin() % grid:
        problems.append(f"{name} is off the manufacturing grid")
    if engines[name].getOrient() != places[name][2]:
        problems.append(f"{name} is {engines[name].getOrient()}, not {places[name][2]}")
for first in range(4):
    for second in range(first + 1, 4):
        a, b = boxes[names[first]], boxes[names[second]]
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            problems.append(f"{names[first]} overlaps {names[second]}")
for west, east in (("u_engine0", "u_engine1"), ("u_engine2", "u_engine3")):
    gap = boxes[east].xMin() - boxes[west].xMax()
    if gap != channel:
        problems.append(f"channel between {west} and {east} is {um(gap)} um")
for north, south in (("u_engine0", "u_engine2"), ("u_engine1", "u_engine3")):
    if boxes[north].yMin() - boxes[south].yMax() < band_height:
        problems.append(f"band between {south} and {north} is short")
if problems:
    sys.exit("illegal macro placement: " + "; ".join(problems))

# PLACEMENT BLOCKAGES
# The channels between the engines of a row stay plain, so only the band and the port blocks take cells.
# Their rows are cut as well, so that no tap or rail lands in them.
channels = []
for west, east in (("u_engine0", "u_engine1"), ("u_engine2", "u_engine3")):
    a, b = boxes[west], boxes[east]
    channel_box = (a.xMax(), min(a.yMin(), b.yMin()), b.xMin(), max(a.yMax(), b.yMax()))
    channels.append(channel_box)
    odb.dbBlockage_create(block, *channel_box)
    log(f"placement blockage ({um(channel_box[0]):.3f}, {um(channel_box[1]):.3f}) to ({um(channel_box[2]):.3f}, {um(channel_box[3]):.3f})")
for row in list(block.getRows()):
    box = row.getBBox()
    cut = next((c for c in channels if box.yMin() >= c[1] and box.yMax() <= c[3]), None)
    if cut is None:
        continue
    name, origin, orient = row.getName(), row.getOrigin(), row.getOrient()
    odb.dbRow_destroy(row)
    for index, (start, stop) in enumerate(((box.xMin(), cut[0]), (cut[2], box.xMax()))):
        sites = (stop - start) // site_width
        if sites > 0:
            x = start if index == 0 else start + (stop - start) % site_width
            odb.dbRow_create(block, f"{name}_{index}", site, x, origin[1], orient, "HORIZONTAL", sites, site_width)

# TAPS
halo = os.environ.get("TOP_MACRO_HALO_UM", "1.08")
design.evalTclString(
    f"tapcell -distance 25 -tapcell_master {os.environ['TAP_CELL']} -endcap_master {os.environ['TAP_CELL']} "
    f"-halo_width_x {halo} -halo_width_y {halo}"
)

report.close()
design.writeDb(f"{out}/2_1_floorplan.odb")
