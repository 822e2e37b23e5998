import math
import os
import re

import odb
from openroad import Design, Tech

level = os.environ["SPARE_LEVEL"]
share = float(os.environ["SPARE_SHARE"])
vt = os.environ["TIE_LO"].split()[0].rsplit("_", 1)[1]
tech = Tech()
design = Design(tech)
if level == "top":
    design.evalTclString(f"source {os.environ['TOP_FLOW_DIR']}/load.tcl")
else:
    design.readDb(os.environ["SPARE_IN_DB"])
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
rows = block.getRows()
row_height = rows[0].getSite().getHeight()
site_width = rows[0].getSite().getWidth()


def um(value):
    return value / dbu


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# GROUP MIX
# Two-input gates and the AND-OR and OR-AND pairs cover most late fixes. The library has no
# multiplexer, so AO22 with a spare inverter on its select serves as one.
mix = [
    ("nand2", "NAND2x1", 3, ["A", "B"]),
    ("nor2", "NOR2x1", 3, ["A", "B"]),
    ("ao21", "AO21x1", 2, ["A1", "A2", "B"]),
    ("oa21", "OA21x2", 2, ["A1", "A2", "B"]),
    ("ao22", "AO22x1", 1, ["A1", "A2", "B1", "B2"]),
    ("inv", "INVx2", 3, ["A"]),
    ("buf", "BUFx2", 2, ["A"]),
    ("flop", "SDFHx1", int(os.environ.get("SPARE_FLOPS", "1")), ["D", "SI", "SE"]),
]
tie_master = db.findMaster(f"TIELOx1_ASAP7_75t_{vt}")
tie_fanout = 12
masters = {kind: db.findMaster(f"{cell}_ASAP7_75t_{vt}") for kind, cell, _, _ in mix}
missing = [kind for kind, master in masters.items() if master is None]
if missing or tie_master is None:
    raise SystemExit(f"spares: no master for {missing or 'TIELOx1'}")


def area(master):
    return um(master.getWidth()) * um(master.getHeight())


group_inputs = sum(count * len(pins) for _, _, count, pins in mix)
group_ties = math.ceil(group_inputs / tie_fanout)
group_area = sum(count * area(masters[kind]) for kind, _, count, _ in mix) + group_ties * area(tie_master)
group_width = sum(count * masters[kind].getWidth() for kind, _, count, _ in mix) + group_ties * tie_master.getWidth()

# LOGIC AREA
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
logic = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not physical.match(inst.getMaster().getName())]
if any(inst.getName().startswith("spare_") for inst in logic):
    raise SystemExit("spares: the database already holds spare cells")
logic_area = sum(area(inst.getMaster()) for inst in logic)
groups = max(1, round(share * logic_area / group_area))


def share_out(total, weights):
    # Largest remainder, so that the counts add up to the total.
    weight_sum = sum(weights)
    exact = [total * weight / weight_sum for weight in weights]
    counts = [int(value) for value in exact]
    order = sorted(range(len(weights)), key=lambda index: exact[index] - counts[index], reverse=True)
    for index in order[:total - sum(counts)]:
        counts[index] += 1
    return counts


# PLACES
# Engine: the core in bins of about 15 um, each taking groups in proportion to the logic area
# placed in it. Top: three regions along the spine band, around the ingress registers, the
# band's middle and the egress registers, each on a lattice of 8 um columns and two lanes.
places = []
if level == "engine":
    bin_size = int(15 * dbu)
    columns = max(1, core.dx() // bin_size)
    bands = max(1, core.dy() // bin_size)
    bin_area = {}
    for inst in logic:
        x, y = centre(inst)
        key = (min(columns - 1, int((x - core.xMin()) * columns // core.dx())),
               min(bands - 1, int((y - core.yMin()) * bands // core.dy())))
        bin_area[key] = bin_area.get(key, 0.0) + area(inst.getMaster())
    keys = sorted(bin_area)
    for key, count in zip(keys, share_out(groups, [bin_area[key] for key in keys])):
        column, band = key
        x0 = core.xMin() + column * core.dx() // columns
        y0 = core.yMin() + band * core.dy() // bands
        width = core.dx() // columns
        height = core.dy() // bands
        for index in range(count):
            # Spread a bin's groups over a small lattice inside it.
            side = math.ceil(math.sqrt(count))
            places.append((f"bin_{column}_{band}",
                           x0 + width * (2 * (index % side) + 1) // (2 * side),
                           y0 + height * (2 * (index // side) + 1) // (2 * side)))
else:
    engines = [inst for inst in block.getInsts() if inst.getMaster().getName() == "czc_engine"]
    north = min(inst.getBBox().yMin() for inst in engines if inst.getOrient() == "R0")
    south = max(inst.getBBox().yMax() for inst in engines if inst.getOrient() == "MX")
    flops = [inst for inst in logic if inst.getMaster().isSequential()]
    ingress = [centre(inst) for inst in flops if re.search(r"(^|\.)u_ingress\.", inst.getName())]
    egress = [centre(inst) for inst in flops if re.search(r"(^|\.)u_egress\.", inst.getName())]
    if not ingress or not egress:
        raise SystemExit("spares: no ingress or egress registers found")
    regions = [
        ("west", sum(x for x, _ in ingress) / len(ingress)),
        ("middle", (core.xMin() + core.xMax()) / 2),
        ("east", sum(x for x, _ in egress) / len(egress)),
    ]
    # Two lanes at a quarter and three quarters of the band, off the middle row where the
    # H-tree's spine taps and their first buffers sit. With a third lane on that row (trial t29),
    # 293 engine outputs were over their SS budget at global route; with two (t30), none.
    pitch_x = int(8 * dbu)
    lanes = 2
    for (region, x_centre), count in zip(regions, share_out(groups, [1, 1, 1])):
        columns = math.ceil(count / lanes)
        for index in range(count):
            column = index // lanes - (columns - 1) / 2
            lane = index % lanes
            x = int(x_centre + column * pitch_x)
            y = south + (north - south) * (2 * lane + 1) // (2 * lanes)
            x = min(max(x, core.xMin() + group_width), core.xMax() - 2 * group_width)
            places.append((region, x, y))

# INSERTION
# Each group is laid along one row from its point, and the detailed placement that follows makes
# it legal. Gate and tie inputs go to the group's tie cells, outputs stay open. Spare flops are
# clocked from the clock port's net like any register, so the tree takes them, and their D, SI
# and SE pins are tied low.
clock = block.findBTerm("clk").getNet()
supplies = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
if None in supplies.values():
    raise SystemExit("spares: no VDD or VSS net")
report = open(os.environ["SPARE_REPORT"], "w")
report.write(f"level {level}, {groups} groups of {group_area:.3f} um2, {groups * group_area:.1f} um2 against "
             f"{logic_area:.1f} um2 of logic ({100 * groups * group_area / logic_area:.2f}%)\n")
report.write("group region x_um y_um cells\n")
cell_count = 0
for number, (region, x, y) in enumerate(places):
    prefix = f"spare_{number:03d}"
    y = core.yMin() + (y - core.yMin()) // row_height * row_height
    x = core.xMin() + (x - core.xMin()) // site_width * site_width
    ties = []
    for index in range(group_ties):
        tie = odb.dbInst_create(block, tie_master, f"{prefix}_tie_{index}")
        net = odb.dbNet_create(block, f"{prefix}_low_{index}")
        net.setSigType("SIGNAL")
        tie.findITerm("L").connect(net)
        ties.append((tie, net))
    members = [tie for tie, _ in ties]
    pin_index = 0
    for kind, _, count, pins in mix:
        for index in range(count):
            inst = odb.dbInst_create(block, masters[kind], f"{prefix}_{kind}_{index}")
            for pin in pins:
                inst.findITerm(pin).connect(ties[pin_index // tie_fanout][1])
                pin_index += 1
            if kind == "flop":
                inst.findITerm("CLK").connect(clock)
            members.append(inst)
    cursor = x
    for inst in members:
        inst.setLocation(cursor, y)
        inst.setPlacementStatus("PLACED")
        cursor += inst.getMaster().getWidth()
    # global_connect passes over dont_touch cells, so the supplies are connected here.
    for inst in members:
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND"):
                iterm.connect(supplies[kind])
    # Gates, ties and tie nets are dont_touch, so that no repair sizes, buffers or removes them.
    # Flops stay free of it, since the tree builder stops on a dont_touch sink.
    for inst in members:
        if not inst.getMaster().isSequential():
            inst.setDoNotTouch(True)
    for _, net in ties:
        net.setDoNotTouch(True)
    cell_count += len(members)
    report.write(f"{prefix} {region} {um(x):.2f} {um(y):.2f} {len(members)}\n")
report.close()
print(f"spares: {groups} groups, {cell_count} cells, {groups * group_area:.1f} um2 "
      f"({100 * groups * group_area / logic_area:.2f}% of {logic_area:.1f} um2 of logic)")
design.writeDb(os.environ["SPARE_OUT_DB"])
