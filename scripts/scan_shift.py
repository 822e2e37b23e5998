#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="czc_engine", choices=["czc_engine", "chalet_zc"],
                    help="czc_engine, or chalet_zc for the spine's own chains")
parser.add_argument("--engine-lef", help="engine abstract, for the engine stub at the top")
parser.add_argument("--chains", required=True, help="chain report of the scan stitching stage")
parser.add_argument("--work", required=True)
parser.add_argument("--pattern", type=int, default=256, help="checked bits per chain")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for compile and for run")
args = parser.parse_args()


def fail(text):
    print(f"FAIL scan shift: {text}")
    sys.exit(1)


root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
models = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)

# INPUTS
inputs = [args.netlist, args.chains] + ([args.engine_lef] if args.top == "chalet_zc" else [])
if args.top == "chalet_zc" and not args.engine_lef:
    fail("--engine-lef is needed for chalet_zc")
missing = [path for path in inputs if not os.path.isfile(path)]
if missing:
    fail(f"missing {' '.join(missing)}")
if not os.path.isdir(models):
    fail(f"no cell models in {models}")
if args.pattern < 1:
    fail(f"--pattern {args.pattern} checks no bits")

# CHAIN LENGTHS
lengths = {}
with open(args.chains) as report:
    for line in report:
        match = re.match(r"^\s*(\d+)\s+(\d+)\s+\d+\s+(yes|no)\s*$", line)
        if match:
            chain = int(match.group(1))
            if chain in lengths:
                fail(f"chain {chain} listed twice in {args.chains}")
            lengths[chain] = int(match.group(2))
expected = list(range(8)) if args.top == "czc_engine" else list(range(32, 36))
if sorted(lengths) != expected:
    fail(f"chain report lists chains {sorted(lengths)}, expected {expected[0]} to {expected[-1]}")
empty = [chain for chain, length in lengths.items() if length < 1]
if empty:
    fail(f"chains {empty} have no flops")
bits = max(expected) + 1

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
stimulus = [[generator.randint(0, 1) for _ in range(bits)] for _ in range(cycles)]
with open(os.path.join(work, "stimulus.txt"), "w") as handle:
    for row in stimulus:
        handle.write("".join(str(row[chain]) for chain in reversed(range(bits))) + "\n")

# TOP BENCH
# At the top only the spine's chains are shifted. The engines stand as empty stubs built from their
# abstract's pins, and the engines' own scan bits read as unknown and are not checked.
bench = os.path.join(root, "tests/scan/scan_shift_tb.sv")
extra = []
if args.top == "chalet_zc":
    pins = {}
    current = None
    for line in open(args.engine_lef):
        match = re.match(r"^\s*PIN (\w+)(?:\[(\d+)\])?", line)
        if match:
            name, index = match.group(1), int(match.group(2) or -1)
            pins.setdefault(name, ["", -1])[1] = max(pins.get(name, ["", -1])[1], index)
            current = name
        match = re.match(r"^\s*DIRECTION (\w+)", line)
        if match and current:
            pins[current][0] = "input" if match.group(1) == "INPUT" else "output"
            current = None
    stub = os.path.join(work, "czc_engine_stub.v")
    with open(stub, "w") as handle:
        ports = [f"  {kind} {f'[{top}:0] ' if top >= 0 else ''}{name}" for name, (kind, top) in sorted(pins.items())]
        handle.write("module czc_engine (\n" + ",\n".join(ports) + "\n);\nendmodule\n")
    bench = os.path.join(work, "scan_shift_top_tb.sv")
    with open(bench, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clk = 1'b0;
  logic [{bits - 1}:0] scan_in = '0;
  wire  [{bits - 1}:0] scan_out;
  logic [{bits - 1}:0] stimulus [0:65535];
  int cycles;
  int log;

  chalet_zc dut (.clk(clk), .rst_n(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
    $readmemb("stimulus.txt", stimulus);
    log = $fopen("response.txt", "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(log, "%b", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(log);
    $finish;
  end
endmodule
""")
    extra = [stub]

# SIMULATION
# -gspecify makes the models' delayed timing-check signals copies of their inputs.
# Every cell model has zero delay, so a flop whose clock passes more buffers and gates than its
# neighbour's takes the neighbour's new output at the same edge. Copies of the sequential models
# give the flops 20 ps from clock to output, so the shift follows the netlist's connections and
# not the order of zero-delay events. Hold is judged by sign-off, not here.
cells = []
for name in sorted(os.listdir(models)):
    if not (name.startswith("asap7sc7p5t_") and name.endswith(".v")):
        continue
    path = os.path.join(models, name)
    if "_SEQ_" in name:
        with open(path) as source:
            text = re.sub(r"(\(posedge CLK => \(QN?\+:.*\)\)) = 0;", r"\1 = 0.02;", source.read())
        path = os.path.join(work, name)
        with open(path, "w") as target:
            target.write(text)
    cells.append(path)
sources = [bench, netlist] + extra + [
           os.path.join(root, "tb/models/fakeram7_64x256.sv"), os.path.join(root, "tb/models/fakeram7_128x64.sv"),
           os.path.join(models, "empty.v")] + cells
compile_log = os.path.join(work, "compile.log")
for name in ("shift.vvp", "response.txt"):
    if os.path.exists(os.path.join(work, name)):
        os.remove(os.path.join(work, name))
try:
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-gspecify", "-s", "scan_shift_tb", "-o", "shift.vvp"] + sources,
                                cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"iverilog: {error}")
if result.returncode:
    fail(f"compilation failed, see {compile_log}")
try:
    result = subprocess.run(["vvp", "-n", "shift.vvp", f"+cycles={cycles}"], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"vvp: {error}")
if result.returncode:
    print(result.stdout[-2000:])
    fail("simulation failed")

# CHECK
# Every stage inverts, so scan_out shows the bit taken n cycles earlier, inverted when n is odd.
if not os.path.isfile(os.path.join(work, "response.txt")):
    fail("the bench wrote no response.txt")
with open(os.path.join(work, "response.txt")) as handle:
    response = [line.strip()[::-1] for line in handle if line.strip()]
if len(response) != cycles:
    fail(f"{len(response)} cycles recorded, {cycles} expected")
short = [cycle for cycle, row in enumerate(response) if len(row) != bits]
if short:
    fail(f"response in cycle {short[0]} has {len(response[short[0]])} bits, {bits} expected")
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
print(f"scan shift: {len(lengths) - failed} of {len(lengths)} chains pass, {args.pattern} bits or more each")
sys.exit(1 if failed else 0)
