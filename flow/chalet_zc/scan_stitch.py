import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['TOP_FLOW_DIR']}/load.tcl")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()
out = os.environ["OUT_DIR"]
first_bit = int(os.environ.get("TOP_SCAN_FIRST_BIT", "32"))
column = 4.0                               # serpentine column width, um
port_buffer = os.environ.get("TOP_SCAN_OUT_BUFFER", "BUFx12f_ASAP7_75t_R")
scan_enable = block.findBTerm("scan_en").getNet()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_tie(iterm):
    return iterm is not None and iterm.getInst().getMaster().getName().startswith("TIE")


# ENABLES
# Spare flops stay off the chains.
flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith("spare_")]
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
loose = [inst.getName() for inst in flops + gates if inst.findITerm("SE").getNet() != scan_enable]
if loose:
    sys.exit(f"scan: SE off scan_en on {loose[:10]}")

# SI TIES
removed = 0
for flop in flops:
    net = flop.findITerm("SI").getNet()
    if net is None:
        continue
    source = driver(net)
    if not is_tie(source):
        sys.exit(f"scan: {flop.getName()}/SI is driven by something other than its tie")
    flop.findITerm("SI").disconnect()
    if len(net.getITerms()) == 1 and not net.getBTerms():
        odb.dbInst.destroy(source.getInst())
        odb.dbNet.destroy(net)
        removed += 1

# PORT REGISTERS
# A flop whose D comes straight from an input port, through buffers at most, is the first stage
# behind that pin. No chain may end on one, because sign-off reads such a flop as a synchroniser.
def from_port(flop):
    net = flop.findITerm("D").getNet()
    for _ in range(8):
        if net is None:
            return False
        if net.getBTerms():
            return True
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
            return False
        net = source.getInst().findITerm("A").getNet()
    return False


# CHAIN REGIONS
# The scan pins stand at the foot of the port blocks, so every chain starts at its end of the
# band. The flops are split at their median x into a west and an east half, and each half at its
# median y into a north and a south region, one chain a region. A chain runs inward from the die
# edge in columns of 4 um that alternate direction.
flops.sort(key=lambda inst: (centre(inst)[0], inst.getName()))
halves = [flops[:len(flops) // 2], flops[len(flops) // 2:]]
die = block.getDieArea()
anchors = [die.xMin() / dbu, die.xMax() / dbu]


# A run back towards the edge ends its last column at the bottom, nearest the south pins.
def serpentine(group, anchor, outward):
    def key(inst):
        x, y = centre(inst)
        index = int(abs(x - anchor) // column)
        upward = (index % 2 == 0) == outward
        return (index if outward else -index, y if upward else -y, inst.getName())
    return sorted(group, key=key)


# CLOCK GROUPS
# Flops behind different clock gates share little of the tree, and a scan hop between two of them
# needed a hold buffer in most cases. Within its region a chain therefore takes the flops of one
# gate after another, nearest the die edge first, each group in its own serpentine. The group that
# reaches closest to the edge goes last and is run back towards it, because scan_out has the
# functional 445 ps budget.
def clock_group(flop):
    source = driver(flop.findITerm("CLK").getNet())
    if source is not None and source.getInst().getMaster().getName().startswith("ICG"):
        return source.getInst().getName()
    return ""


regions = []
for half, anchor in zip(halves, anchors):
    half = sorted(half, key=lambda inst: (centre(inst)[1], inst.getName()))
    regions += [(half[len(half) // 2:], anchor), (half[:len(half) // 2], anchor)]
chains = []
for region, anchor in regions:
    groups = {}
    for flop in region:
        groups.setdefault(clock_group(flop), []).append(flop)
    order = sorted(groups, key=lambda name: (sum(abs(centre(inst)[0] - anchor) for inst in groups[name]) / len(groups[name]), name))
    last = min(order, key=lambda name: (min(abs(centre(inst)[0] - anchor) for inst in groups[name]), name))
    order = [name for name in order if name != last] + [last]
    chain = []
    for name in order[:-1]:
        chain += serpentine(groups[name], anchor, True)
    chain += serpentine(groups[order[-1]], anchor, False)
    position = len(chain) - 1
    while position > 0 and from_port(chain[position]):
        position -= 1
    chain.append(chain.pop(position))
    chains.append(chain)

# STITCHING
# SDFHx1 has only QN, so every stage inverts and a chain of odd length inverts its pattern.
buffer_master = db.findMaster(port_buffer)
bottom_row = min(row.getOrigin()[1] for row in block.getRows())
for index, chain in enumerate(chains):
    bit = first_bit + index
    scan_in = block.findBTerm(f"scan_in[{bit}]")
    scan_out = block.findBTerm(f"scan_out[{bit}]")
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"scan_in[{bit}]")
        scan_in.connect(net)
    for flop in chain:
        flop.findITerm("SI").connect(net)
        net = flop.findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet.create(block, f"{flop.getName()}_scan")
            flop.findITerm("QN").connect(net)

    # The RTL drives scan_out low through a tie and a buffer that synthesis shares between the
    # four bits. The buffer stays as the port's driver, at the strength of the other south outputs,
    # and moves to the foot of its pin. Left in the band, it drove 200 um of wire to the pin, 359 ps
    # at SS (trial t16).
    port_net = scan_out.getNet()
    source = driver(port_net) if port_net is not None else None
    if is_tie(source) or source is None:
        if port_net is not None:
            scan_out.disconnect()
        scan_out.connect(net)
    else:
        port_driver = source.getInst()
        tied = port_driver.findITerm("A").getNet()
        port_driver.findITerm("A").disconnect()
        port_driver.findITerm("A").connect(net)
        port_driver.swapMaster(buffer_master)
        pin = scan_out.getBPins()[0].getBBox()
        port_driver.setLocation((pin.xMin() + pin.xMax()) // 2 - buffer_master.getWidth() // 2, bottom_row)
        port_driver.setPlacementStatus("PLACED")
        if tied is not None and not [iterm for iterm in tied.getITerms() if not is_tie(iterm)]:
            for iterm in list(tied.getITerms()):
                odb.dbInst.destroy(iterm.getInst())
            odb.dbNet.destroy(tied)

# REPORT
with open(f"{os.environ['REPORT_DIR']}/4_scan_chains.rpt", "w") as report:
    report.write(f"{'chain':>5} {'flops':>6} {'wire_um':>9} {'inverting':>9}\n")
    for index, chain in enumerate(chains):
        points = [centre(inst) for inst in chain]
        wire = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        report.write(f"{first_bit + index:>5} {len(chain):>6} {wire:>9.0f} {'yes' if len(chain) % 2 else 'no':>9}\n")
    for index, chain in enumerate(chains):
        bit = first_bit + index
        report.write(f"\nchain {bit}: scan_in[{bit}] to scan_out[{bit}]\n")
        for position, flop in enumerate(chain):
            x, y = centre(flop)
            report.write(f"{bit} {position} {flop.getName()} {x:.2f} {y:.2f}\n")

print(f"scan: {len(flops)} flops in {len(chains)} chains of {min(map(len, chains))} to "
      f"{max(map(len, chains))}, {removed} ties removed, {len(gates)} clock gates on scan_en")
design.writeDb(f"{out}/4_1_scan.odb")
