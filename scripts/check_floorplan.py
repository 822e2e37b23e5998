import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["czc_engine", "chalet_zc"])
parser.add_argument("odb")
parser.add_argument("--settings", nargs="*", default=[])
args = parser.parse_args()

# INPUTS
# read_db aborts the whole process on a missing file, so the inputs are looked at first.
missing = [path for path in [args.odb] + args.settings if not os.path.isfile(path)]
if missing:
    print(f"FAIL inputs: missing {' '.join(missing)}")
    print("floorplan check: 0 passed, 1 failed")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock() if database.getChip() else None
if block is None or block.getDieArea().area() == 0 or block.getCoreArea().area() == 0:
    print(f"FAIL inputs: {args.odb} holds no block with a die and core area")
    print("floorplan check: 0 passed, 1 failed")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []
results = []


def um(value):
    return value / dbu


def check(name, ok, detail):
    results.append(f"{'pass' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def setting(name):
    pattern = re.compile(rf"^\s*{name}\s*:?=\s*(\S+)")
    for path in args.settings:
        for line in open(path):
            match = pattern.match(line)
            if match:
                return match.group(1)
    return None


# OUTLINE
width = um(die.xMax() - die.xMin())
height = um(die.yMax() - die.yMin())
die_mid_x = (die.xMin() + die.xMax()) / 2

# PINS
signal_pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    signal_pins[bterm.getName()] = boxes


def pin_center(boxes):
    box = boxes[0]
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def on_edge(boxes, edge):
    box = boxes[0]
    return {"south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(),
            "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}[edge]


unplaced = [name for name, boxes in signal_pins.items() if not boxes]
check("pins_placed", signal_pins and not unplaced, f"{len(signal_pins) - len(unplaced)} of {len(signal_pins)} placed")
placed = {name: boxes for name, boxes in signal_pins.items() if boxes}

# CELLS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
physical = ("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")
logic = [inst for inst in cells if not inst.getMaster().getName().startswith(physical)]
# Fill and decaps go in before routing, so a final database is judged without them.
filled = ("FILLER", "DECAP")
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells
                if not inst.getMaster().getName().startswith(filled))
macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)
core_area = um(core.xMax() - core.xMin()) * um(core.yMax() - core.yMin())
flops = [inst for inst in logic if inst.getMaster().isSequential()]
plain = [inst for inst in flops if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]

if args.level == "czc_engine":
    # ENGINE OUTLINE
    aspect = width / height
    check("aspect", 1.3 <= aspect <= 1.5, f"{width:.2f} x {height:.2f} um, {aspect:.2f}:1 (1.4:1 planned)")
    utilization = (cell_area + macro_area) / core_area
    check("utilization", 0.50 <= utilization <= 0.70,
          f"{100 * utilization:.1f}% of the core (53% at the floorplan, at most 70% placed)")
    planned = setting("ENGINE_UTILIZATION")
    check("utilization_setting", planned is not None and abs(float(planned) - 0.53) < 1e-6,
          f"ENGINE_UTILIZATION = {planned}")

    # ENGINE PINS
    off_edge = [name for name, boxes in placed.items() if not on_edge(boxes, "south")]
    check("pin_side", placed and not off_edge, f"{len(placed) - len(off_edge)} of {len(placed)} on the spine (south) edge"
          + (f", off: {off_edge[:5]}" if off_edge else ""))
    tile_pins = [name for name in placed if name.startswith("tile_")]
    tile_east = [name for name in tile_pins if pin_center(placed[name])[0] >= die_mid_x]
    check("tile_pins_west", tile_pins and not tile_east, f"{len(tile_east)} of {len(tile_pins)} tile_ pins east of the middle")
    sector_pins = [name for name in placed if name.startswith("sector_")]
    sector_west = [name for name in sector_pins if pin_center(placed[name])[0] <= die_mid_x]
    check("sector_pins_east", sector_pins and not sector_west,
          f"{len(sector_west)} of {len(sector_pins)} sector_ pins west of the middle")
    clock_x = um(pin_center(placed["clk"])[0] - die.xMin()) if "clk" in placed else -1
    check("clock_pin", abs(clock_x - width / 2) <= 0.05 * width, f"clk at x = {clock_x:.2f} of {width:.2f} um")
    layers = {box.getTechLayer().getName() for boxes in placed.values() for box in boxes}
    check("pin_layers", layers and layers <= {"M3", "M5"}, f"signal pins on {sorted(layers)}")
    supply_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                     if bterm.getSigType() in ("POWER", "GROUND")
                     for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    check("supply_pin_layer", supply_layers == {"M5"}, f"supply pins on {sorted(supply_layers)}")
    max_layer = setting("MAX_LAYER")
    check("routing_layer", max_layer == "M5", f"MAX_LAYER = {max_layer}")

    # ENGINE MACROS
    big = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x256"]
    small = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_128x64"]
    check("macro_count", len(big) == 4 and len(small) == 1 and len(macros) == 5,
          f"{len(big)} fakeram7_64x256, {len(small)} fakeram7_128x64, {len(macros)} in all")
    west = [inst for inst in big if inst.getBBox().xMin() == die.xMin()]
    east = [inst for inst in big if inst.getBBox().xMax() <= die.xMax()
            and die.xMax() - inst.getBBox().xMax() < 0.5 * dbu]
    check("staging_west", len(west) == 2 and all(inst.getOrient() == "MY" for inst in west)
          and all("stage" in inst.getName() for inst in west),
          f"west end: {[(inst.getName(), inst.getOrient()) for inst in west]}")
    check("packed_east", len(east) == 2 and all(inst.getOrient() == "R0" for inst in east)
          and all("pack" in inst.getName() for inst in east),
          f"east end: {[(inst.getName(), inst.getOrient()) for inst in east]}")
    for group, members in (("staging", west), ("packed", east)):
        flush = max((inst.getBBox().yMax() for inst in members), default=0) == die.yMax()
        check(f"{group}_flush", flush, "top of the stack on the outer (north) edge")
    if small:
        box = small[0].getBBox()
        centre = um((box.xMin() + box.xMax()) / 2 - die.xMin())
        check("metadata_place", box.yMax() == die.yMax() and abs(centre - width / 2) <= 0.1 * width
              and "meta" in small[0].getName(),
              f"{small[0].getName()} centred at x = {centre:.2f}, top at {um(box.yMax()):.2f} um")
    else:
        check("metadata_place", False, "no fakeram7_128x64")

    # ENGINE KEEP-OUTS
    blockages = [(blockage.getBBox(), blockage.isSoft()) for blockage in block.getBlockages()]
    for inst in macros:
        box = inst.getBBox()
        hard = any(not soft and bbox.xMin() <= box.xMin() and bbox.xMax() >= box.xMax()
                   and bbox.yMin() <= box.yMin() and bbox.yMax() >= box.yMax() for bbox, soft in blockages)
        pin_x = box.xMax() if inst.getOrient() == "MY" else box.xMin()
        soft_front = any(soft and (bbox.xMin() == pin_x or bbox.xMax() == pin_x)
                         and um(bbox.xMax() - bbox.xMin()) >= 5.0 for bbox, soft in blockages)
        check(f"keepout {inst.getName()}", hard and soft_front,
              f"halo {'present' if hard else 'missing'}, pin-edge keep-out {'present' if soft_front else 'missing'}")

    # ENGINE SCAN
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
    check("scan_flops", not plain and len(scan) > 0,
          f"{len(scan)} scan flops, {len(plain)} plain flops or latches left")
    scan_ports = [name for name in signal_pins if name.startswith(("scan_in", "scan_out"))]
    check("scan_ports", len(scan_ports) == 16, f"{len(scan_ports)} scan_in and scan_out bits (8 chains)")
else:
    # TOP ENGINES
    engines = {inst.getName(): inst for inst in macros if inst.getMaster().getName() == "czc_engine"}
    check("engine_count", sorted(engines) == [f"u_engine{index}" for index in range(4)], f"{sorted(engines)}")
    if len(engines) == 4:
        orient = {name: inst.getOrient() for name, inst in engines.items()}
        check("engine_orient", orient == {"u_engine0": "R0", "u_engine1": "R0", "u_engine2": "MX", "u_engine3": "MX"},
              f"{orient}")
        box = {name: inst.getBBox() for name, inst in engines.items()}
        north_gap = um(box["u_engine1"].xMin() - box["u_engine0"].xMax())
        south_gap = um(box["u_engine3"].xMin() - box["u_engine2"].xMax())
        check("channels", abs(north_gap - 12) < 0.5 and abs(south_gap - 12) < 0.5,
              f"north {north_gap:.2f} um, south {south_gap:.2f} um (12 um planned)")
        band = um(box["u_engine0"].yMin() - box["u_engine2"].yMax())
        check("spine_band", band > 0, f"band {band:.2f} um between the rows")
        aligned = box["u_engine0"].xMin() == box["u_engine2"].xMin() and box["u_engine1"].xMin() == box["u_engine3"].xMin()
        check("engine_columns", aligned, "north and south engines share their x")
    else:
        check("engine_orient", False, "needs all four engines")
        check("channels", False, "needs all four engines")

    # TOP PINS
    sides = {"in_": "west", "out_": "east", "clk": "south", "rst_n": "south", "scan_": "south"}
    wrong = [name for name, boxes in placed.items()
             for prefix, edge in sides.items() if name.startswith(prefix) and not on_edge(boxes, edge)]
    absent = [prefix for prefix in sides if not any(name.startswith(prefix) for name in placed)]
    check("pin_sides", not wrong and not absent, f"{len(wrong)} pins off their planned edge"
          + (f": {wrong[:5]}" if wrong else "") + (f", no placed {' '.join(absent)} pins" if absent else ""))
    clock_x = um(pin_center(placed["clk"])[0] - die.xMin()) if "clk" in placed else -1
    check("clock_pin", abs(clock_x - width / 2) <= 0.05 * width, f"clk at x = {clock_x:.2f} of {width:.2f} um")
    layers = {box.getTechLayer().getName() for name, boxes in placed.items()
              if name.startswith(("in_", "out_")) for box in boxes}
    check("pin_layers", layers and layers <= {"M6"}, f"west and east pins on {sorted(layers)}")
    max_layer = setting("TOP_MAX_LAYER")
    check("routing_layer", max_layer == "M7", f"TOP_MAX_LAYER = {max_layer}")
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
    check("scan_flops", not plain and len(scan) > 0,
          f"{len(scan)} scan flops, {len(plain)} plain flops or latches left")

for line in results:
    print(line)
print(f"floorplan check: {len(results) - len(failures)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
