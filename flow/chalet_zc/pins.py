import os
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['TOP_FLOW_DIR']}/load.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layers = design.getDb().getTech()
die = block.getDieArea()
report = open(f"{os.environ['REPORT_DIR']}/pins.txt", "w")


def um(value):
    return value / dbu


def on_track(value, layer):
    grid = block.findTrackGrid(layers.findLayer(layer))
    offsets = grid.getGridY() if layers.findLayer(layer).getDirection() == "HORIZONTAL" else grid.getGridX()
    return min(offsets, key=lambda position: abs(position - value))


def place(name, layer, x, y):
    horizontal = layers.findLayer(layer).getDirection() == "HORIZONTAL"
    width = layers.findLayer(layer).getWidth()
    size = f"{{0.4 {um(width)}}}" if horizontal else f"{{{um(width)} 0.4}}"
    design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{um(x)} {um(y)}}} -pin_size {size} -force_to_die_boundary")
    report.write(f"{name} {layer} {um(x):.3f} {um(y):.3f}\n")


# BAND FOUND FROM THE ENGINES
engines = {inst.getName(): inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()}
band_bottom = max(engines[name].yMax() for name in ("u_engine2", "u_engine3"))
band_top = min(engines[name].yMin() for name in ("u_engine0", "u_engine1"))
centre_y = (band_bottom + band_top) // 2
channel_west = engines["u_engine2"].xMax()
channel_east = engines["u_engine3"].xMin()
centre_x = (channel_west + channel_east) // 2


def bits(name, width, first):
    return [name] if width is None else [f"{name}[{first + index}]" for index in range(width)]


# WEST AND EAST EDGES
# Streams and lanes fill outward from the band's centre line, two M6 tracks a pin. The inner
# group in each half belongs to the east engine, so both halves mirror each other as the engines do.
pitch = 2 * layers.findLayer("M6").getPitch()
west = {s: ([f"in_valid[{s}]", f"in_ready[{s}]", f"in_cfg[{s}]", f"in_last[{s}]"]
            + bits("in_addr", 48, 48 * s) + bits("in_data", 256, 256 * s)) for s in range(4)}
east = {l: ([f"out_valid[{l}]", f"out_sector[{2 * l}]", f"out_sector[{2 * l + 1}]", f"out_size[{2 * l}]", f"out_size[{2 * l + 1}]"]
            + bits("out_addr", 48, 48 * l) + bits("out_data", 256, 256 * l)) for l in range(4)}
for x, groups, middle in ((die.xMin(), west, []), (die.xMax(), east, ["out_ready"])):
    for name in middle:
        place(name, "M6", x, on_track(centre_y, "M6"))
    for side, order in ((+1, (1, 0)), (-1, (3, 2))):
        y = centre_y + side * pitch
        for group in order:
            for name in groups[group]:
                place(name, "M6", x, on_track(y, "M6"))
                y += side * pitch

# SOUTH EDGE
# The clock enters on M7 at the channel's centre, under the H-tree's trunk, with rst_n and
# scan_en on M5 beside it.
place("clk", "M7", on_track(centre_x, "M7"), die.yMin())
scan_pitch = 3 * layers.findLayer("M5").getPitch()
base = on_track(centre_x, "M5")
place("rst_n", "M5", base - scan_pitch, die.yMin())
place("scan_en", "M5", base + scan_pitch, die.yMin())

# Scan pins stand at the foot of the port blocks, whose rows reach the south edge, so the port
# buffer sits at the pin. From the channel each pin drove 140 um of wire with no row under it
# (run t15). Each port block takes the chains of the engine column on its side and two of the
# spine's, whose stitching starts them at that end of the band.
port_west = (die.xMin(), engines["u_engine2"].xMin())
port_east = (engines["u_engine3"].xMax(), die.xMax())
scan_sides = ((port_west, list(range(0, 8)) + list(range(16, 24)) + [32, 33]),
              (port_east, list(range(8, 16)) + list(range(24, 32)) + [34, 35]))
for (west_x, east_x), chains in scan_sides:
    names = [name for bit in chains for name in (f"scan_in[{bit}]", f"scan_out[{bit}]")]
    step = (east_x - west_x) // (len(names) + 1)
    for index, name in enumerate(names, start=1):
        place(name, "M5", on_track(west_x + index * step, "M5"), die.yMin())

# CHECKS
problems = []
for bterm in block.getBTerms():
    pins = bterm.getBPins()
    if not pins or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED"):
        problems.append(f"{bterm.getName()} is not placed")
        continue
    box = pins[0].getBBox()
    name = bterm.getName()
    if name in ("clk", "rst_n", "scan_en"):
        if box.xMin() < channel_west or box.xMax() > channel_east or box.yMin() != die.yMin():
            problems.append(f"{name} is outside the south channel")
    elif name.startswith("scan_"):
        inside = any(box.xMin() >= low and box.xMax() <= high for low, high in (port_west, port_east))
        if not inside or box.yMin() != die.yMin():
            problems.append(f"{name} is outside the south edge of a port block")
    elif name.startswith("in_") and box.xMin() != die.xMin():
        problems.append(f"{name} is not on the west edge")
    elif name.startswith("out_") and box.xMax() != die.xMax():
        problems.append(f"{name} is not on the east edge")
    if box.yMin() < die.yMin() or box.yMax() > die.yMax():
        problems.append(f"{name} leaves the die")
report.close()
if problems:
    sys.exit("pin placement: " + "; ".join(problems[:20]))
design.writeDb(f"{os.environ['OUT_DIR']}/2_2_pins.odb")
