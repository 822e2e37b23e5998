import os
import openroad
import odb

out = os.environ["OUT_DIR"]
reports = os.environ["REPORT_DIR"]
chain_count = int(os.environ["SCAN_CHAINS"])
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(f"{out}/5_1_tree.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
scan_enable = block.findBTerm("scan_en").getNet()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# ENABLES
# Spare flops stay off the chains.
flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")]
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]


def enable_root(net):
    # Repair buffered scan_en after placement, so each SE is traced back through the buffers.
    while net is not None and not net.getBTerms():
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
            return None
        net = source.getInst().findITerm("A").getNet()
    return net.getName() if net is not None else None


loose = [inst.getName() for inst in flops + gates
         if enable_root(inst.findITerm("SE").getNet()) != scan_enable.getName()]
if loose:
    raise SystemExit(f"scan: SE off scan_en on {loose[:10]}")

# SI TIES
# The swap gave every SI a tie cell of its own. Each goes with its net before the chains are wired.
removed = 0
for flop in flops:
    net = flop.findITerm("SI").getNet()
    if net is None:
        continue
    source = driver(net)
    if source is None or not source.getInst().getMaster().getName().startswith("TIELO"):
        raise SystemExit(f"scan: {flop.getName()}/SI is driven by something other than its tie")
    flop.findITerm("SI").disconnect()
    if len(net.getITerms()) == 1 and not net.getBTerms():
        odb.dbInst.destroy(source.getInst())
        odb.dbNet.destroy(net)
        removed += 1

# PORT BUFFERS
# Each scan port gets a buffer beside its pin, and each chain starts and ends on the flop nearest
# its pins, so that the engine keeps its short scan port budget in mode func.
port_buffer = block.getDataBase().findMaster(os.environ["PORT_BUFFER"])
core = block.getCoreArea()
added = 0


def pin_centre(term):
    box = term.getBPins()[0].getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def port_buffer_at(term, name):
    global added
    x, _ = pin_centre(term)
    buffer = odb.dbInst_create(block, port_buffer, name)
    buffer.setLocation(int(x * dbu), core.yMin())
    buffer.setPlacementStatus("PLACED")
    added += 1
    return buffer


def remove_tie(net):
    source = driver(net)
    if source is not None and source.getInst().getMaster().getName().startswith("TIE"):
        odb.dbInst.destroy(source.getInst())
    if not net.getITerms() and not net.getBTerms():
        odb.dbNet.destroy(net)


def scan_input(index):
    term = block.findBTerm(f"scan_in[{index}]")
    net = term.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"scan_in_{index}_port")
        term.connect(net)
    for iterm in net.getITerms():
        inner = iterm.getInst().findITerm("Y").getNet() if iterm.getInst().getMaster().getName() == port_buffer.getName() else None
        if inner is not None:
            return inner
    buffer = port_buffer_at(term, f"scan_in_buffer_{index}")
    buffer.findITerm("A").connect(net)
    inner = odb.dbNet.create(block, f"scan_in_{index}_buffered")
    buffer.findITerm("Y").connect(inner)
    buffer.setDoNotTouch(True)
    return inner


def scan_output(index, net):
    # The RTL ties scan_out low, possibly behind a port buffer already. The tie goes.
    term = block.findBTerm(f"scan_out[{index}]")
    tied = term.getNet()
    source = driver(tied) if tied is not None else None
    if source is not None and source.getInst().getMaster().getName() == port_buffer.getName():
        # Repair keeps its hands off port buffers, and so would odb without this.
        buffer = source.getInst()
        buffer.setDoNotTouch(False)
        inner = buffer.findITerm("A").getNet()
        buffer.findITerm("A").disconnect()
        if inner is not None:
            remove_tie(inner)
        buffer.findITerm("A").connect(net)
        buffer.setDoNotTouch(True)
        return
    if tied is not None:
        term.disconnect()
        remove_tie(tied)
    outer = odb.dbNet.create(block, f"scan_out_{index}_port")
    term.connect(outer)
    buffer = port_buffer_at(term, f"scan_out_buffer_{index}")
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(outer)
    buffer.setDoNotTouch(True)


def nearest(point, pool):
    return min(pool, key=lambda inst: (abs(centre(inst)[0] - point[0]) + abs(centre(inst)[1] - point[1]),
                                       inst.getName()))


pool = set(flops)
heads = []
tails = []
for index in range(chain_count):
    head = nearest(pin_centre(block.findBTerm(f"scan_in[{index}]")), pool)
    pool.discard(head)
    tail = nearest(pin_centre(block.findBTerm(f"scan_out[{index}]")), pool)
    pool.discard(tail)
    heads.append(head)
    tails.append(tail)

# CHAIN ORDER
# The chains are ordered on the built tree, leaf by leaf, so that neighbours in a chain share a
# clock leaf and shift hold costs little. Leaves are cut by x into strips of equal flop count, one
# chain a strip. A chain climbs the west half of its strip and comes back down the east half, in
# bands of leaves that alternate direction.
leaves = {}
for flop in pool:
    leaves.setdefault(flop.findITerm("CLK").getNet().getName(), []).append(flop)


def leaf_centre(members):
    points = [centre(inst) for inst in members]
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


band = 8.64


def serpentine(groups, upward):
    def key(name):
        x, y = leaf_centre(groups[name])
        row = int(y // band)
        return (row if upward else -row, x if row % 2 == 0 else -x, name)
    ordered = []
    for name in sorted(groups, key=key):
        ordered += sorted(groups[name], key=lambda inst: (centre(inst)[1], centre(inst)[0], inst.getName()))
    return ordered


names = sorted(leaves, key=lambda name: (leaf_centre(leaves[name])[0], name))
flat = [flop for name in names for flop in leaves[name]]
chains = []
for index in range(chain_count):
    strip = flat[index * len(flat) // chain_count:(index + 1) * len(flat) // chain_count]
    groups = {}
    for flop in strip:
        groups.setdefault(flop.findITerm("CLK").getNet().getName(), []).append(flop)
    ordered = sorted(groups, key=lambda name: (leaf_centre(groups[name])[0], name))
    half = len(ordered) // 2
    west = {name: groups[name] for name in ordered[:half]}
    east = {name: groups[name] for name in ordered[half:]}
    chains.append([heads[index]] + serpentine(west, True) + serpentine(east, False) + [tails[index]])

# STITCHING
# SDFH has only QN, so every stage inverts and a chain of odd length inverts its pattern.
for index, chain in enumerate(chains):
    net = scan_input(index)
    for flop in chain:
        flop.findITerm("SI").connect(net)
        net = flop.findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet.create(block, f"{flop.getName()}_scan")
            flop.findITerm("QN").connect(net)
    scan_output(index, net)

# REPORT
with open(f"{reports}/5_scan_chains.rpt", "w") as report:
    report.write(f"{'chain':>5} {'flops':>6} {'wire_um':>9} {'inverting':>9}\n")
    for index, chain in enumerate(chains):
        points = [centre(inst) for inst in chain]
        wire = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        report.write(f"{index:>5} {len(chain):>6} {wire:>9.0f} {'yes' if len(chain) % 2 else 'no':>9}\n")
    for index, chain in enumerate(chains):
        report.write(f"\nchain {index}: scan_in[{index}] to scan_out[{index}]\n")
        for position, flop in enumerate(chain):
            x, y = centre(flop)
            report.write(f"{index} {position} {flop.getName()} {x:.2f} {y:.2f}\n")

print(f"scan: {len(flops)} flops in {chain_count} chains of {min(map(len, chains))} to "
      f"{max(map(len, chains))}, {removed} SI ties removed, {added} port buffers added, "
      f"{len(gates)} clock gates on scan_en")
design.writeDb(f"{out}/5_2_scan.odb")
