import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Routed layers of the top's H-tree nets.")
parser.add_argument("--odb", default="build/chalet_zc/6_final.odb")
parser.add_argument("--lowest", default="M6", help="lowest layer of the tree away from its pins")
parser.add_argument("--reach", type=float, default=2.0, help="um around a pin where lower layers may stand")
parser.add_argument("--report", help="file for the per-net table and every stray shape")
args = parser.parse_args()

passed = 0
failed = 0


def item(ok, text):
    global passed, failed
    print(("PASS " if ok else "FAIL ") + text)
    if ok:
        passed += 1
    else:
        failed += 1


def finish():
    print(f"htree_layers: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


# DATABASE
if not os.path.isfile(args.odb):
    item(False, f"inputs: {args.odb} missing")
    finish()
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    item(False, f"inputs: {args.odb} holds no block")
    finish()
tech = db.getTech()
lowest = tech.findLayer(args.lowest)
if lowest is None or lowest.getRoutingLevel() == 0:
    item(False, f"inputs: {args.lowest} is not a routing layer")
    finish()
lowest_level = lowest.getRoutingLevel()
reach = int(round(args.reach * block.getDbUnitsPerMicron()))


def um(value):
    return value / block.getDbUnitsPerMicron()


# TREE NETS
# The trunk from the clk port, the bar, the column nets and the leaf nets between the H-tree's
# buffers. Each kind must be present, so that a renamed net cannot pass unseen.
kinds = {"trunk": re.compile(r"^clk$"), "bar": re.compile(r"^htree_bar$"),
         "column": re.compile(r"^htree_column_.*_net$"), "leaf": re.compile(r"^htree_leaf_.*_net$")}
nets = {kind: [net for net in block.getNets() if pattern.match(net.getName())] for kind, pattern in kinds.items()}
for kind, members in nets.items():
    item(bool(members), f"nets: {len(members)} {kind} net(s)")


# SHAPES
# A wire or via below the lowest layer is allowed only near a pin of its own net, and a wire
# there no longer than the pin plus twice the reach (the via stack down to the pin).
def near_pin(box, pins):
    for pin in pins:
        if box.xMax() >= pin.xMin() - reach and box.xMin() <= pin.xMax() + reach and \
                box.yMax() >= pin.yMin() - reach and box.yMin() <= pin.yMax() + reach and \
                max(box.dx(), box.dy()) <= 2 * reach + max(pin.dx(), pin.dy()):
            return True
    return False


def low_layer(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        bottom = via.getBottomLayer() if via else None
        return bottom if bottom is not None and bottom.getRoutingLevel() < lowest_level else None
    layer = shape.getTechLayer()
    return layer if layer is not None and 0 < layer.getRoutingLevel() < lowest_level else None


table = []
stray = []
unrouted = []
for kind, members in nets.items():
    for net in members:
        pins = [iterm.getBBox() for iterm in net.getITerms()]
        for bterm in net.getBTerms():
            pins += [bpin.getBBox() for bpin in bterm.getBPins()]
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue
        length = {}
        shapes = odb.dbWirePathItr()
        shapes.begin(wire)
        path = odb.dbWirePath()
        while shapes.getNextPath(path):
            piece = odb.dbWirePathShape()
            while shapes.getNextShape(piece):
                shape = piece.shape
                box = shape.getBox()
                if shape.isVia():
                    name = (shape.getTechVia() or shape.getVia()).getName()
                    run = 0.0
                else:
                    name = shape.getTechLayer().getName()
                    run = um(max(box.dx(), box.dy()))
                length[name] = length.get(name, 0.0) + run
                layer = low_layer(shape)
                if layer is not None and not near_pin(box, pins):
                    stray.append(f"{net.getName()} {name} {run:.2f} um at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f})")
        table.append((net.getName(), length))

item(not unrouted, f"routing: {len(unrouted)} tree net(s) without a wire {' '.join(unrouted[:8])}".rstrip())
stray_um = sum(float(line.split()[2]) for line in stray)
item(not stray, f"layers: {len(stray)} shape(s) below {args.lowest} away from a pin, {stray_um:.1f} um of wire")
for line in stray[:20]:
    print(f"  {line}")

if args.report:
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("net layer um\n")
        for name, length in table:
            for layer in sorted(length):
                handle.write(f"{name} {layer} {length[layer]:.1f}\n")
        handle.write(f"\n{len(stray)} shape(s) below {args.lowest} more than {args.reach} um from a pin\n")
        for line in stray:
            handle.write(line + "\n")
finish()
