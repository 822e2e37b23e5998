#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the engine netlist.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chain report of the scan stitching stage")
parser.add_argument("--work", required=True)
parser.add_argument("--pattern", type=int, default=256, help="checked bits per chain")
args = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
models = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)

# CHAIN LENGTHS
lengths = {}
with open(args.chains) as report:
    for line in report:
        match = re.match(r"^\s*(\d+)\s+(\d+)\s+\d+\s+(yes|no)\s*$", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
if sorted(lengths) != list(range(8)):
    sys.exit(f"scan shift: chain report lists chains {sorted(lengths)}")

# NETLIST FOR SIMULATION
# The kit ships behavioural models for RVT only. The other flavours share their function, so
# cell names are mapped to RVT in a copy of the netlist.
netlist = os.path.join(work, "netlist_rvt.v")
with open(args.netlist) as source, open(netlist, "w") as target:
    for line in source:
        target.write(re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", line))

# STIMULUS
cycles = max(lengths.values()) + args.pattern
generator = random.Random(7)
stimulus = [[generator.randint(0, 1) for _ in range(8)] for _ in range(cycles)]
with open(os.path.join(work, "stimulus.txt"), "w") as handle:
    for bits in stimulus:
        handle.write("".join(str(bits[chain]) for chain in reversed(range(8))) + "\n")

# SIMULATION
# -gspecify makes the models' delayed timing-check signals copies of their inputs.
cells = sorted(os.path.join(models, name) for name in os.listdir(models)
               if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
sources = [os.path.join(root, "tests/scan/scan_shift_tb.sv"), netlist,
           os.path.join(root, "tb/models/fakeram7_64x256.sv"), os.path.join(root, "tb/models/fakeram7_128x64.sv"),
           os.path.join(models, "empty.v")] + cells
compile_log = os.path.join(work, "compile.log")
with open(compile_log, "w") as log:
    result = subprocess.run(["iverilog", "-g2012", "-gspecify", "-s", "scan_shift_tb", "-o", "shift.vvp"] + sources,
                            cwd=work, stdout=log, stderr=subprocess.STDOUT)
if result.returncode:
    sys.exit(f"scan shift: compilation failed, see {compile_log}")
result = subprocess.run(["vvp", "-n", "shift.vvp", f"+cycles={cycles}"], cwd=work,
                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
if result.returncode:
    sys.exit(f"scan shift: simulation failed\n{result.stdout[-2000:]}")

# CHECK
# Every stage inverts, so scan_out shows the bit taken n cycles earlier, inverted when n is odd.
with open(os.path.join(work, "response.txt")) as handle:
    response = [line.strip()[::-1] for line in handle if line.strip()]
if len(response) != cycles:
    sys.exit(f"scan shift: {len(response)} cycles recorded, {cycles} expected")
failed = 0
for chain, length in sorted(lengths.items()):
    errors = []
    for cycle in range(length, cycles):
        seen = response[cycle][chain]
        expected = str(stimulus[cycle - length][chain] ^ (length & 1))
        if seen != expected:
            errors.append((cycle, seen, expected))
    status = "pass" if not errors else f"FAIL, {len(errors)} of {cycles - length} bits wrong"
    print(f"chain {chain}: {length} flops, {'inverting' if length & 1 else 'upright'}, {status}")
    if errors:
        failed += 1
        cycle, seen, expected = errors[0]
        print(f"  first at cycle {cycle}: scan_out[{chain}] {seen}, expected {expected}")
print(f"scan shift: {8 - failed} of 8 chains pass, {args.pattern} bits or more each")
sys.exit(1 if failed else 0)
