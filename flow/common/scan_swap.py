import os
import re
import openroad
import odb

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["SCAN_IN_DB"])
block = design.getBlock()
db = block.getDataBase()

# SCAN ENABLE AND TIE
scan_enable = block.findBTerm("scan_en").getNet()
tie_master = db.findMaster(os.environ["TIE_LO"].split()[0])
tie_pin = os.environ["TIE_LO"].split()[1]

# PLAIN FLOPS
# Every DFFHQN becomes the scan flop of its own flavour. SI gets a tie cell of its own until the
# chains are stitched after global placement, so that no tie net pulls the flops together.
plain = re.compile(r"^DFFHQNx\d_ASAP7_75t_(\w+)$")
flops = [inst for inst in block.getInsts() if plain.match(inst.getMaster().getName())]
for inst in flops:
    flavour = plain.match(inst.getMaster().getName()).group(1)
    scan_master = db.findMaster(f"SDFHx1_ASAP7_75t_{flavour}")
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    odb.dbInst.destroy(inst)

    flop = odb.dbInst.create(block, scan_master, name)
    for pin, net in nets.items():
        if net is not None:
            flop.findITerm(pin).connect(net)
    flop.findITerm("SE").connect(scan_enable)

    tie = odb.dbInst.create(block, tie_master, f"{name}_si_tie")
    tie_net = odb.dbNet.create(block, f"{name}_si")
    tie.findITerm(tie_pin).connect(tie_net)
    flop.findITerm("SI").connect(tie_net)

# CLOCK GATES
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
loose = [inst.getName() for inst in gates if inst.findITerm("SE").getNet() != scan_enable]

other = re.compile(r"^(DFF|DHL|DLL|SDFL|ASYNC)")
left = [inst.getName() for inst in block.getInsts() if other.match(inst.getMaster().getName())]
print(f"scan: {len(flops)} flops swapped to SDFHx1, {len(gates)} clock gates")
for name in left:
    print(f"scan: flop without a scan twin: {name}")
for name in loose:
    print(f"scan: clock gate with SE off scan_en: {name}")
if left or loose:
    raise SystemExit(1)

design.writeDb(os.environ["SCAN_OUT_DB"])
