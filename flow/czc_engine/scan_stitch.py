import os
import openroad
import odb

out = os.environ["OUT_DIR"]
reports = os.environ["REPORT_DIR"]
chain_count = int(os.environ["SCAN_CHAINS"])
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(f"{out}/4_place.odb")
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
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
loose = [inst.getName() for inst in flops + gates if inst.findITerm("SE").getNet() != scan_enable]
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

# CHAIN REGIONS
# The flops are cut by x into strips of equal count, one chain a strip. A chain climbs the
# west half of its strip and comes back down the east half, in bands that alternate direction,
# so that it starts and ends at the south edge where the scan pins are.
band = 2.16


def serpentine(group, upward):
    def key(inst):
        x, y = centre(inst)
        row = int(y // band)
        return (row if upward else -row, x if row % 2 == 0 else -x, inst.getName())
    return sorted(group, key=key)


flops.sort(key=lambda inst: (centre(inst)[0], centre(inst)[1], inst.getName()))
chains = []
for index in range(chain_count):
    strip = flops[index * len(flops) // chain_count:(index + 1) * len(flops) // chain_count]
    half = len(strip) // 2
    chains.append(serpentine(strip[:half], True) + serpentine(strip[half:], False))

# STITCHING
# SDFH has only QN, so every stage inverts and a chain of odd length inverts its pattern.
for index, chain in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"scan_in[{index}]")
        scan_in.connect(net)
    for flop in chain:
        flop.findITerm("SI").connect(net)
        net = flop.findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet.create(block, f"{flop.getName()}_scan")
            flop.findITerm("QN").connect(net)

    # The RTL ties scan_out low. The tie cell goes, and the port joins the last QN.
    tied = scan_out.getNet()
    if tied is not None:
        source = driver(tied)
        scan_out.disconnect()
        if source is not None and source.getInst().getMaster().getName().startswith("TIE"):
            odb.dbInst.destroy(source.getInst())
        if not tied.getITerms() and not tied.getBTerms():
            odb.dbNet.destroy(tied)
    scan_out.connect(net)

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
      f"{max(map(len, chains))}, {removed} SI ties removed, {len(gates)} clock gates on scan_en")
design.writeDb(f"{out}/5_1_scan.odb")
