import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['TOP_FLOW_DIR']}/load.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layers = design.getDb().getTech()
out = os.environ["OUT_DIR"]
corridor = int(float(os.environ.get("TOP_HTREE_CORRIDOR_UM", "0.64")) * dbu)


def um(value):
    return value / dbu


def on_track(value, layer):
    grid = block.findTrackGrid(layers.findLayer(layer))
    offsets = grid.getGridY() if layers.findLayer(layer).getDirection() == "HORIZONTAL" else grid.getGridX()
    return min(offsets, key=lambda position: abs(position - value))


# PINS FOUND BY QUERY
clock = block.findBTerm("clk")
root = clock.getBPins()[0].getBBox()
taps = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.findITerm("clk").getBBox()
        taps[inst.getName()] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
if sorted(taps) != [f"u_engine{index}" for index in range(4)]:
    sys.exit(f"engine clock pins not found: {sorted(taps)}")

# ROUTE
# The trunk climbs the channel between the south engines on M7 to the die centre, the bar runs along
# the band's centre line on M6 to the x of each engine column's clock pin, and M7 stubs reach the pins.
band_bottom = max(taps["u_engine2"][1], taps["u_engine3"][1])
band_top = min(taps["u_engine0"][1], taps["u_engine1"][1])
trunk_x = on_track((root.xMin() + root.xMax()) // 2, "M7")
centre_y = on_track((band_bottom + band_top) // 2, "M6")
west_x = on_track(taps["u_engine0"][0], "M7")
east_x = on_track(taps["u_engine1"][0], "M7")
if on_track(taps["u_engine2"][0], "M7") != west_x or on_track(taps["u_engine3"][0], "M7") != east_x:
    sys.exit("north and south engine clock pins do not line up")
segments = [
    ("trunk", "M7", trunk_x, root.yMax(), trunk_x, centre_y),
    ("bar_west", "M6", west_x, centre_y, trunk_x, centre_y),
    ("bar_east", "M6", trunk_x, centre_y, east_x, centre_y),
    ("stub_u_engine0", "M7", west_x, centre_y, west_x, taps["u_engine0"][1]),
    ("stub_u_engine2", "M7", west_x, taps["u_engine2"][1], west_x, centre_y),
    ("stub_u_engine1", "M7", east_x, centre_y, east_x, taps["u_engine1"][1]),
    ("stub_u_engine3", "M7", east_x, taps["u_engine3"][1], east_x, centre_y),
]
# The spine has a tap at each column junction, where the stubs leave the bar. Its registers sit
# beside the engines that they serve, so each tap feeds the half of the band around its column.
spine_taps = [("spine_west", west_x, centre_y), ("spine_east", east_x, centre_y)]
tap_points = [(name, x, y) for name, (x, y) in sorted(taps.items())] + spine_taps

# RESERVATION
# Routing blockages keep the corridor free of signal wires until the tree is built, which removes them.
half = corridor // 2
for name, layer, x1, y1, x2, y2 in segments:
    odb.dbObstruction_create(block, layers.findLayer(layer), min(x1, x2) - half, min(y1, y2) - half,
                             max(x1, x2) + half, max(y1, y2) + half)

# SCRIPT
with open(f"{out}/htree.tcl", "w") as script:
    script.write("# H-tree of clk, in um\n\n# SEGMENTS\n")
    for name, layer, x1, y1, x2, y2 in segments:
        script.write(f"set htree_segment({name}) {{{layer} {um(x1):.3f} {um(y1):.3f} {um(x2):.3f} {um(y2):.3f}}}\n")
    script.write("\n# TAPS\n")
    for name, x, y in tap_points:
        script.write(f"set htree_tap({name}) {{{um(x):.3f} {um(y):.3f}}}\n")
    script.write(f"\n# RESERVATION\nset htree_corridor {um(corridor):.3f}\n")
    script.write("foreach {name segment} [array get htree_segment] {\n"
                 "  lassign $segment layer x1 y1 x2 y2\n"
                 "  set half [expr {$htree_corridor / 2}]\n"
                 "  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \\\n"
                 "    [ord::microns_to_dbu [expr {min($x1, $x2) - $half}]] [ord::microns_to_dbu [expr {min($y1, $y2) - $half}]] \\\n"
                 "    [ord::microns_to_dbu [expr {max($x1, $x2) + $half}]] [ord::microns_to_dbu [expr {max($y1, $y2) + $half}]]\n"
                 "}\n")

# TAP REPORT
lengths = {name: abs(x2 - x1) + abs(y2 - y1) for name, layer, x1, y1, x2, y2 in segments}
with open(f"{os.environ['REPORT_DIR']}/htree.txt", "w") as report:
    report.write("segment layer x1 y1 x2 y2 length (um)\n")
    for name, layer, x1, y1, x2, y2 in segments:
        report.write(f"{name:16s} {layer} {um(x1):8.3f} {um(y1):8.3f} {um(x2):8.3f} {um(y2):8.3f} {um(lengths[name]):8.3f}\n")
    report.write("\ntap x y wire from clk (um)\n")
    for name, x, y in tap_points:
        column = west_x if x < trunk_x else east_x
        path = lengths["trunk"] + abs(column - trunk_x) + abs(y - centre_y)
        report.write(f"{name:10s} {um(x):8.3f} {um(y):8.3f} {um(path):8.3f}\n")
print(open(f"{os.environ['REPORT_DIR']}/htree.txt").read())
design.writeDb(f"{out}/2_3_htree.odb")
