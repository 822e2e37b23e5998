#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(
    description="Cross two engine scan_in nets in a copy of the top netlist and expect the top scan shift to fail.")
parser.add_argument("--netlist", required=True, help="top netlist")
parser.add_argument("--chains", required=True, help="top chain report")
parser.add_argument("--engine-netlist", required=True)
parser.add_argument("--engine-chains", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--engine", type=int, default=0, help="engine instance whose pins are crossed")
parser.add_argument("--bits", type=int, nargs=2, default=[3, 4], help="the two engine scan_in bits")
parser.add_argument("--pattern", type=int, default=256)
args = parser.parse_args()


def fail(text):
    print(f"FAIL scan shift crossed: {text}")
    sys.exit(1)


work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)
if not os.path.isfile(args.netlist):
    fail(f"missing {args.netlist}")
first, second = args.bits
if first == second or not all(0 <= bit < 8 for bit in args.bits):
    fail(f"--bits {first} {second} are not two engine scan bits")

# CROSSED COPY
# The top netlist connects each engine scan bus as a concatenation, most significant bit first.
instance = f"u_engine{args.engine}"
with open(args.netlist) as source:
    text = source.read()
match = re.search(r"\bczc_engine\s+" + instance + r"\s*\((?:\\\S+\s|[^;\\])*?\.scan_in\s*\(\s*\{((?:\\\S+\s|[^}\\])*)\}",
                  text)
if not match:
    fail(f"no scan_in concatenation on {instance} in {args.netlist}")
nets = re.findall(r"\\\S+\s|[^,\s][^,]*", match.group(1))
nets = [net.strip() for net in nets]
if len(nets) != 8:
    fail(f"{instance} scan_in has {len(nets)} nets, 8 expected")
crossed = list(nets)
crossed[7 - first], crossed[7 - second] = nets[7 - second], nets[7 - first]
body = ",\n    ".join(f"{net} " if net.startswith("\\") else net for net in crossed)
copy = os.path.join(work, "crossed_" + os.path.basename(args.netlist))
with open(copy, "w") as target:
    target.write(text[:match.start(1)] + body + text[match.end(1):])
print(f"crossed {instance} scan_in[{first}] ({nets[7 - first]}) and scan_in[{second}] ({nets[7 - second]}) in {copy}")

# CHECK ON THE COPY
bits = sorted(8 * args.engine + bit for bit in args.bits)
command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift.py"),
           "--top", "chalet_zc", "--netlist", copy, "--chains", args.chains,
           "--engine-netlist", args.engine_netlist, "--engine-chains", args.engine_chains,
           "--work", os.path.join(work, "shift"), "--pattern", str(args.pattern)]
result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
print(result.stdout, end="")
failing = sorted(int(found) for found in re.findall(r"^chain (\d+): .*FAIL", result.stdout, re.M))
if result.returncode == 0:
    fail("the check passed on the crossed netlist")
if failing != bits:
    fail(f"the check failed on chains {failing}, expected exactly {bits[0]} and {bits[1]}")
print(f"scan shift crossed: the check failed on chains {bits[0]} and {bits[1]} as it must")
