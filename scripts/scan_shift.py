#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a final netlist.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="czc_engine", choices=["czc_engine", "chalet_zc"],
                    help="czc_engine, or chalet_zc with the engine netlist in each engine instance")
parser.add_argument("--chains", required=True, help="chain report of the level's scan stitching stage")
parser.add_argument("--engine-netlist", help="engine netlist, for chalet_zc")
parser.add_argument("--engine-chains", help="engine chain report, for chalet_zc")
parser.add_argument("--work", required=True)
parser.add_argument("--pattern", type=int, default=256, help="random bits at the head of each chain's stream")
parser.add_argument("--timeout", type=int, default=2400, help="seconds for compile and for run")
args = parser.parse_args()


def fail(text):
    print(f"FAIL scan shift: {text}")
    sys.exit(1)


root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
models = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)
top = args.top == "chalet_zc"

# INPUTS
inputs = [args.netlist, args.chains]
if top:
    if not args.engine_netlist or not args.engine_chains:
        fail("--engine-netlist and --engine-chains are needed for chalet_zc")
    inputs += [args.engine_netlist, args.engine_chains]
missing = [path for path in inputs if not os.path.isfile(path)]
if missing:
    fail(f"missing {' '.join(missing)}")
if not os.path.isdir(models):
    fail(f"no cell models in {models}")
if args.pattern < 16:
    fail(f"--pattern {args.pattern} is too short to tell the chains apart")

# CELL MODELS
# The kit models RVT cells only, one module a cell with its ports in order.
cell_models = sorted(os.path.join(models, name) for name in os.listdir(models)
                     if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
ports = {}
# empty.v holds the physical-only cells (taps, fill and decaps) with no ports.
for path in cell_models + [os.path.join(models, "empty.v")]:
    with open(path) as source:
        text = source.read()
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
        kinds = {name: kind for kind, names in re.findall(r"^\s*(input|output)\s+([\w\s,]+);", match.group(3), re.M)
                 for name in re.split(r"[\s,]+", names.strip()) if name}
        order = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
        ports[match.group(1)] = [(name, kinds.get(name, "input")) for name in order]
if len(ports) < 100:
    fail(f"{len(ports)} cell models read from {models}")


# CHAIN REPORTS
def read_report(path, expected):
    lengths = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^\s*(\d+)\s+(\d+)\s+\d+\s+(yes|no)\s*$", line)
            if not match:
                continue
            chain, length = int(match.group(1)), int(match.group(2))
            if chain in lengths:
                fail(f"chain {chain} listed twice in {path}")
            if length < 1:
                fail(f"chain {chain} has no flops in {path}")
            if (match.group(3) == "yes") != bool(length & 1):
                fail(f"chain {chain} of {length} flops is marked inverting {match.group(3)} in {path}")
            lengths[chain] = length
    if sorted(lengths) != list(expected):
        fail(f"chain report lists chains {sorted(lengths)}, expected {expected[0]} to {expected[-1]} ({path})")
    return lengths


lengths = read_report(args.chains, range(32, 36) if top else range(8))
if top:
    engine_lengths = read_report(args.engine_chains, range(8))


# TOP NETLIST
# Each engine chain runs from a top scan_in bit through the port buffer, the channel repeaters and
# any delay cells to the engine pin, and back the same way to its scan_out bit. The path is traced
# in the netlist so that its cells and their inversions are known before the simulation.
def name_of(text):
    text = text.strip()
    return text if not text.startswith("\\") else text.split()[0]


def expand(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^,{}\s][^,{}]*", expression[1:-1])
        return [bit for part in parts for bit in expand(part)]
    match = re.match(r"^([A-Za-z_][\w$]*)\[(\d+):(\d+)\]$", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
    match = re.match(r"^(\d+)'[bBhHdDoO]", expression)
    if match:
        return [None] * int(match.group(1))
    return [name_of(expression)]


def read_top(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    cells = {}
    pins = {}
    nets = {}
    aliases = {}
    for statement in re.finditer(r"(?:\\\S+\s|[^;\\])+;", text):
        body = statement.group(0).strip().rstrip(";").strip()
        match = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", body, re.S)
        if match:
            for left, right in zip(expand(match.group(1)), expand(match.group(2))):
                if left and right:
                    aliases[left] = right
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", body, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        instance = name_of(match.group(2))
        cells[instance] = match.group(1)
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", match.group(3)):
            bits = expand(expression)
            for position, net in enumerate(bits):
                if net is None:
                    continue
                name = f"{pin}[{len(bits) - 1 - position}]" if expression.strip().startswith("{") else pin
                pins.setdefault(instance, {})[name] = net
                nets.setdefault(net, []).append((instance, name))

    # assign joins two names of one net
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    joined = {}
    for net, entries in nets.items():
        joined.setdefault(resolve(net), []).extend(entries)
    pins = {instance: {pin: resolve(net) for pin, net in connected.items()} for instance, connected in pins.items()}
    return cells, pins, joined, resolve


# PIN DIRECTIONS
# Cell pins take their direction from the kit's models, engine pins from the engine netlist.
def engine_directions():
    with open(args.engine_netlist) as source:
        text = source.read()
    match = re.search(r"^module\s+czc_engine\b.*?^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module czc_engine in {args.engine_netlist}")
    found = {}
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^]]*\]\s*)?([\w\s,]+);", match.group(0), re.M):
        for pin in re.split(r"[\s,]+", names.strip()):
            found[pin] = kind
    return found


REPEATER = re.compile(r"^(BUF|HB\d|INV)\w*$")


def base(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def direction(cell, pin, kinds):
    return kinds.get(base(cell), {}).get(re.sub(r"\[\d+\]$", "", pin))


def trace(bit, inward, cells, pins, nets, resolve, kinds):
    # Steps from the port to the engine pin, or back from the port to it, through buffers and
    # inverters only.
    passed = []
    port = f"scan_in[{bit}]" if inward else f"scan_out[{bit}]"
    net = resolve(port)
    for _ in range(64):
        entries = nets.get(net, [])
        wanted = "input" if inward else "output"
        found = [(instance, pin) for instance, pin in entries if direction(cells[instance], pin, kinds) == wanted]
        unknown = [(instance, pin) for instance, pin in entries if direction(cells[instance], pin, kinds) is None]
        if unknown:
            instance, pin = unknown[0]
            return passed, None, f"{net} meets {instance} ({cells[instance]}) on {pin}, a pin of no known direction"
        if len(found) != 1:
            return passed, None, f"{net} has {len(found)} {'loads' if inward else 'drivers'}"
        instance, pin = found[0]
        cell = cells[instance]
        if cell == "czc_engine":
            return passed, (instance, pin), None
        if not REPEATER.match(base(cell)):
            return passed, None, f"{net} meets {instance} ({cell}) on {pin}, not a buffer or inverter"
        passed.append((instance, cell))
        net = pins[instance].get("Y" if inward else "A")
        if net is None:
            return passed, None, f"{instance} ({cell}) is open"
    return passed, None, f"{port} passes more than 64 cells"


engines = [f"u_engine{index}" for index in range(4)]
paths = {}
wiring_faults = {}
if top:
    cells, pins, nets, resolve = read_top(args.netlist)
    kinds = {base: dict(pairs) for base, pairs in ports.items()}
    kinds["czc_engine"] = engine_directions()
    found = sorted(instance for instance, cell in cells.items() if cell == "czc_engine")
    if found != engines:
        fail(f"{args.netlist} holds engine instances {found}, expected {' '.join(engines)}")
    for bit in range(32):
        engine, chain = engines[bit // 8], bit % 8
        inward, start, fault_in = trace(bit, True, cells, pins, nets, resolve, kinds)
        outward, end, fault_out = trace(bit, False, cells, pins, nets, resolve, kinds)
        faults = [text for text in (fault_in, fault_out) if text]
        if start and start != (engine, f"scan_in[{chain}]"):
            faults.append(f"scan_in[{bit}] reaches {start[0]} {start[1]}, not {engine} scan_in[{chain}]")
        if end and end != (engine, f"scan_out[{chain}]"):
            faults.append(f"scan_out[{bit}] comes from {end[0]} {end[1]}, not {engine} scan_out[{chain}]")
        inverters = sum(1 for _, cell in inward + outward if base(cell).startswith("INV"))
        lengths[bit] = engine_lengths[chain]
        paths[bit] = (engine, chain, len(inward), len(outward), inverters)
        if faults:
            wiring_faults[bit] = faults

# STIMULUS
# Each chain takes a random block of --pattern bits, distinct from every other chain's, and zeros
# after it, so the block passes every flop once while the rest of the design stays quiet. Random
# bits in every cycle toggle the whole design and took about three times as long on the engine.
bits = 36 if top else 8
cycles = max(lengths.values()) + args.pattern
if cycles > 65536:
    fail(f"{cycles} cycles exceed the bench's stimulus memory")
stimulus = [[0] * bits for _ in range(cycles)]
for chain in sorted(lengths):
    generator = random.Random(7919 * (chain + 1))
    for cycle in range(args.pattern):
        stimulus[cycle][chain] = generator.randint(0, 1)
with open(os.path.join(work, "stimulus.txt"), "w") as handle:
    for row in stimulus:
        handle.write("".join(str(row[chain]) for chain in reversed(range(bits))) + "\n")

# NETLISTS FOR SIMULATION
# Other flavours share the RVT function, so cell names are mapped to RVT in copies of the netlists.
# Every cell model has zero delay, so a flop whose clock passes more buffers and gates than its
# neighbour's would take the neighbour's new output at the same edge. Each flop therefore gets a
# shim that delays its output by 20 ps, and the copies name the shims in place of the flop cells,
# so the shift follows the netlist's connections and not the order of zero-delay events. Hold is
# judged by sign-off, not here.
netlists = [(args.netlist, "netlist_rvt.v")]
if top:
    netlists.append((args.engine_netlist, "engine_rvt.v"))
texts = []
for source_path, _ in netlists:
    with open(source_path) as source:
        texts.append(re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", source.read()))
used = set()
for text in texts:
    used.update(re.findall(r"^\s*(\w+)_ASAP7_75t_R\s", text, re.M))
unmodelled = sorted(base for base in used if base not in ports)
if unmodelled:
    fail(f"no cell model for {' '.join(unmodelled)}")
flops = sorted(base for base in used if re.match(r"^(DFF|SDF)", base))
if not flops:
    fail("no flops in the netlists")
shims = os.path.join(work, "flop_shims.v")
with open(shims, "w") as handle:
    handle.write("`timescale 1ns/1ps\n")
    for base in flops:
        names = [name for name, _ in ports[base]]
        outputs = [name for name, kind in ports[base] if kind == "output"]
        handle.write(f"module {base}_ASAP7_75t_R_clocked ({', '.join(names)});\n")
        for name, kind in ports[base]:
            handle.write(f"  {kind} {name};\n")
        for name in outputs:
            handle.write(f"  wire {name}_model;\n  assign #0.020 {name} = {name}_model;\n")
        connections = ", ".join(f".{name}({name}_model)" if name in outputs else f".{name}({name})" for name in names)
        handle.write(f"  {base}_ASAP7_75t_R model ({connections});\nendmodule\n")
flop_cell = re.compile(r"^(\s*)((?:" + "|".join(flops) + r")_ASAP7_75t_R)(\s)", re.M)

# Fill, decap and tap cells have no ports. They are left out of the copies, because the engine
# alone holds about 98,000 of them, which cost the top's compile 0.6 GB.
physical = [base for base, pairs in ports.items() if not pairs]
physical_cell = re.compile(r"^\s*(?:" + "|".join(physical) + r")_ASAP7_75t_R\s+\S+\s*\(\s*\)\s*;\n", re.M)
copies = []
for (_, name), text in zip(netlists, texts):
    copy = os.path.join(work, name)
    with open(copy, "w") as target:
        target.write(flop_cell.sub(r"\1\2_clocked\3", physical_cell.sub("", text)))
    copies.append(copy)

# The sequential models drive their timing-check conditions with gates of their own, more than
# the function has. Copies of those models leave the gates out, because the conditions serve
# only the timing checks, which this simulation does not run. With the gates the top took
# 4.7 GB to compile and 12.4 min to run, without them 3.5 GB and 10.3 min.
models_used = []
for path in cell_models:
    if "_SEQ_" in os.path.basename(path):
        with open(path) as source:
            text, count = re.subn(r"(// Additional timing gates\n).*?(\n\s*specify\b)", r"\1\2", source.read(), flags=re.S)
        if not count:
            fail(f"no timing-check gates found in {path}")
        path = os.path.join(work, os.path.basename(path))
        with open(path, "w") as target:
            target.write(text)
    models_used.append(path)

# TOP BENCH
bench = os.path.join(root, "tests/scan/scan_shift_tb.sv")
if top:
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

# SIMULATION
# Without -gspecify the models' delayed timing-check signals are plain copies of their inputs,
# and no zero-delay path is built in front of the shims' delay.
sources = [bench, shims] + copies + [
           os.path.join(root, "tb/models/fakeram7_64x256.sv"), os.path.join(root, "tb/models/fakeram7_128x64.sv"),
           os.path.join(models, "empty.v")] + models_used
compile_log = os.path.join(work, "compile.log")
for name in ("shift.vvp", "response.txt"):
    if os.path.exists(os.path.join(work, name)):
        os.remove(os.path.join(work, name))
started = time.time()
try:
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "shift.vvp"] + sources,
                                cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"iverilog: {error}")
if result.returncode:
    fail(f"compilation failed, see {compile_log}")
compiled = time.time()
try:
    result = subprocess.run(["vvp", "-n", "shift.vvp", f"+cycles={cycles}"], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"vvp: {error}")
if result.returncode:
    print(result.stdout[-2000:])
    fail("simulation failed")
finished = time.time()

# CHECK
# Every flop inverts, so scan_out shows the bit taken n cycles earlier, inverted when n is odd,
# and once more for each inverter that the top puts on the way.
if not os.path.isfile(os.path.join(work, "response.txt")):
    fail("the bench wrote no response.txt")
with open(os.path.join(work, "response.txt")) as handle:
    response = [line.strip()[::-1] for line in handle if line.strip()]
if len(response) != cycles:
    fail(f"{len(response)} cycles recorded, {cycles} expected")
short = [cycle for cycle, row in enumerate(response) if len(row) != bits]
if short:
    fail(f"response in cycle {short[0]} has {len(response[short[0]])} bits, {bits} expected")
failed = []
for chain, length in sorted(lengths.items()):
    inverting = (length + (paths[chain][4] if chain in paths else 0)) & 1
    errors = []
    unknown = 0
    for cycle in range(length, cycles):
        seen = response[cycle][chain]
        expected = str(stimulus[cycle - length][chain] ^ inverting)
        if seen != expected:
            errors.append((cycle, seen, expected))
            unknown += seen not in "01"
    faults = wiring_faults.get(chain, [])
    if chain in paths:
        engine, engine_chain, inward, outward, inverters = paths[chain]
        path = f"{engine} chain {engine_chain}, {length} flops, {inward} cells in and {outward} out"
        if inverters:
            path += f" with {inverters} inverter{'s' if inverters > 1 else ''}"
    else:
        path = f"{length} flops"
    status = "pass" if not errors and not faults else "FAIL"
    if errors:
        status += f", {len(errors)} of {cycles - length} bits wrong" + (f", {unknown} of them X or Z" if unknown else "")
    print(f"chain {chain}: {path}, {'inverting' if inverting else 'upright'}, {status}")
    for fault in faults:
        print(f"  {fault}")
    if errors:
        cycle, seen, expected = errors[0]
        print(f"  first at cycle {cycle}: scan_out[{chain}] {seen}, expected {expected}")
    if errors or faults:
        failed.append(chain)
print(f"scan shift: {len(lengths) - len(failed)} of {len(lengths)} chains pass, {args.pattern} random bits each, "
      f"{cycles} cycles; compile {compiled - started:.0f} s, run {finished - compiled:.0f} s")
if failed:
    fail(f"chains {' '.join(map(str, failed))} do not shift as their chain reports expect")
