#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
parser = argparse.ArgumentParser(description="Four-state reset simulation of the top and engine netlists in Icarus.")
parser.add_argument("--top-netlist", help="default: the top's final netlist, else its synthesized one")
parser.add_argument("--engine-netlist", help="default: the engine's final netlist, else its synthesized one")
parser.add_argument("--work", default="build/checks/reset_fourstate")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and for run")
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
    print(f"reset_fourstate: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


os.chdir(root)
os.makedirs(args.work, exist_ok=True)

# INPUTS
def latest(level):
    final = f"build/{level}/6_final.v"
    return final if os.path.isfile(final) else f"build/{level}/1_synth.v"


netlists = [args.top_netlist or latest("chalet_zc"), args.engine_netlist or latest("czc_engine")]
for path in netlists:
    item(os.path.isfile(path), f"netlist {path}")
models_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
cell_models = sorted(glob.glob(os.path.join(models_dir, "asap7sc7p5t_*_RVT_*.v")))
item(len(cell_models) >= 5, f"cell models {models_dir} ({len(cell_models)} files)")
sram_models = sorted(glob.glob("tb/models/*.sv"))
item(len(sram_models) >= 2, f"SRAM models {' '.join(sram_models)}")
if failed:
    finish()

# FLAVOUR SHIMS
# The kit models RVT cells only. Each LVT or SLVT cell that the netlists use gets a module of its
# own name around the RVT model, so the kit's files are read unchanged.
ports = {}
for path in cell_models + [os.path.join(models_dir, "empty.v")]:
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
        directions = dict((name, kind) for kind, names in re.findall(r"^\s*(input|output)\s+([\w\s,]+);", match.group(3), re.M)
                          for name in re.split(r"[\s,]+", names.strip()) if name)
        order = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
        ports[match.group(1)] = [(name, directions.get(name, "input")) for name in order]

used = set()
for path in netlists:
    used.update(re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL|R)\s", open(path).read(), re.M))
missing = sorted(f"{base}_ASAP7_75t_{flavour}" for base, flavour in used if base not in ports)
item(not missing, f"RVT models for {len(used)} cell types" + (f": none for {' '.join(missing)}" if missing else ""))

# FLOP SHIMS
# With zero delays, a flop behind a deeper branch of the clock tree samples its neighbour's new
# output in the same time step. Every flop therefore gets a shim that delays its output by 10 ps,
# and copies of the netlists name the shims in place of the flop cells. Nothing else changes.
flop = re.compile(r"^(DFF|SDF)")
flops = sorted(f"{base}_ASAP7_75t_{flavour}" for base, flavour in used if flop.match(base) and base in ports)
shims = os.path.join(args.work, "cell_shims.v")
with open(shims, "w") as handle:
    handle.write("`timescale 1ns/1ps\n")
    for base, flavour in sorted(used):
        if base not in ports or (flavour == "R" and not flop.match(base)):
            continue
        names = [name for name, _ in ports[base]]
        name = f"{base}_ASAP7_75t_{flavour}" + ("_clocked" if flop.match(base) else "")
        handle.write(f"module {name} ({', '.join(names)});\n")
        for port, kind in ports[base]:
            handle.write(f"  {kind} {port};\n")
        if flop.match(base):
            outputs = [port for port, kind in ports[base] if kind == "output"]
            handle.write("".join(f"  wire {port}_model;\n  assign #0.010 {port} = {port}_model;\n" for port in outputs))
            connections = ", ".join(f".{port}({port}_model)" if port in outputs else f".{port}({port})" for port in names)
        else:
            connections = ", ".join(f".{port}({port})" for port in names)
        handle.write(f"  {base}_ASAP7_75t_R model ({connections});\nendmodule\n")

flop_pattern = re.compile(r"^(\s*)(" + "|".join(flops) + r")(\s)", re.M) if flops else None
copies = []
for path in netlists:
    copy = os.path.join(args.work, os.path.basename(os.path.dirname(os.path.abspath(path))) + "_" + os.path.basename(path))
    text = open(path).read()
    if flop_pattern:
        text, count = flop_pattern.subn(r"\1\2_clocked\3", text)
    else:
        count = 0
    open(copy, "w").write(text)
    copies.append(copy)
    item(count > 0, f"{count} flops of {path} behind 10 ps output shims in {copy}")

# COMPILE
# No -gspecify: without it the models' delayed timing-check signals are plain copies of their
# inputs, and no zero-delay path is built in front of the shims' delay.
binary = os.path.join(args.work, "reset_fourstate.vvp")
compile_log = os.path.join(args.work, "compile.log")
# empty.v holds the kit's physical-only cells (taps, fill and decaps) with no ports.
sources = ["tests/reset_fourstate_tb.v", shims] + copies + sram_models + cell_models + [os.path.join(models_dir, "empty.v")]
command = ["iverilog", "-g2012", "-s", "reset_fourstate_tb", "-o", binary] + sources
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    open(compile_log, "w").write(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if "error" in line.lower() and "sorry" not in line]
    item(result.returncode == 0, f"iverilog compile ({compile_log})" + (f": {errors[0]}" if errors else ""))
except (OSError, subprocess.TimeoutExpired) as error:
    item(False, f"iverilog compile: {error}")
if failed:
    finish()

# SIMULATE
run_log = os.path.join(args.work, "run.log")
try:
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=args.timeout)
    output = result.stdout + result.stderr
    open(run_log, "w").write(output)
except (OSError, subprocess.TimeoutExpired) as error:
    item(False, f"vvp run: {error}")
    finish()
if result.returncode:
    item(False, f"vvp exit code {result.returncode} ({run_log})")

checks = 0
done = False
for line in output.splitlines():
    match = re.match(r"^CHECK (PASS|FAIL) (.*)$", line)
    if match:
        checks += 1
        item(match.group(1) == "PASS", match.group(2).replace("\0", "").strip())
    elif line.startswith("CHECK"):
        item(False, f"unread bench line: {line.strip()}")
    elif line.startswith("DONE"):
        done = True
    elif line.startswith("NOTE"):
        print(line)

# Two phases of four controls, the idle output and ready, the beats and the sector.
item(checks == 13 and done, f"bench reached its end with {checks} of 13 checks ({run_log})")
finish()
