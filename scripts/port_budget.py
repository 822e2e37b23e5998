#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser(description="Engine port paths at the top against the engine's own port budgets.")
parser.add_argument("--budgets", default="signoff/czc_engine.toml", help="the engine's sign-off configuration")
parser.add_argument("--clock-report", default="build/czc_engine/reports/6_final_clock.rpt",
                    help="the routed engine's clock report, for its mean register insertion")
parser.add_argument("--figures", default="build/checks/port_budget", help="folder of MODE_CORNER.txt from port_budget.tcl")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
args = parser.parse_args()

ENGINES = [f"u_engine{index}" for index in range(4)]
NUMBER = r"-?\d+(?:\.\d+)?"

passed = 0
failed = 0


def item(ok, text):
    global passed, failed
    print(("PASS " if ok else "FAIL ") + text)
    if ok:
        passed += 1
    else:
        failed += 1


def pins(count):
    return f"{count} pin" if count == 1 else f"{count} pins"


def finish():
    print(f"port_budget: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


# BUDGETS
# Each pin takes the first [[timing.port]] entry that names it, holds its direction's key and
# lists its mode, as the engine's sign-off reads them.
def read_budgets(path):
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        item(False, f"budgets: cannot read {path} ({error})")
        return None
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        try:
            included = tomllib.loads(Path(include).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            item(False, f"budgets: cannot read {include}, included by {path} ({error})")
            return None
        # Budgets in two files would leave their order open, so that is refused.
        if included.get("timing", {}).get("port"):
            item(False, f"budgets: {include} holds [[timing.port]] entries too")
            return None
    entries = config.get("timing", {}).get("port", [])
    if not entries:
        item(False, f"budgets: no [[timing.port]] entry in {path}")
        return None
    budgets = []
    for number, entry in enumerate(entries, 1):
        names = entry.get("name")
        names = [names] if isinstance(names, str) else names
        modes = entry.get("modes")
        ok = isinstance(names, list) and names and all(isinstance(name, str) for name in names)
        ok = ok and (modes is None or (isinstance(modes, list) and all(isinstance(mode, str) for mode in modes)))
        limits = {}
        for key in ("input_ns", "output_ns"):
            value = entry.get(key)
            if value is None:
                continue
            if not (isinstance(value, list) and len(value) == 2
                    and all(isinstance(bound, (int, float)) and not isinstance(bound, bool) for bound in value)):
                ok = False
                continue
            limits[key.split("_")[0]] = (1000.0 * value[0], 1000.0 * value[1])
        if not ok or not limits:
            item(False, f"budgets: entry {number} of [[timing.port]] in {path} is not understood: {entry}")
            return None
        budgets.append({"names": names, "modes": modes, "limits": limits, "label": ",".join(names)})
    item(True, f"budgets: {len(budgets)} [[timing.port]] entries in {path}")
    return budgets


def budget_for(budgets, port, direction, mode):
    base = port.split("[")[0]
    for budget in budgets:
        if direction not in budget["limits"]:
            continue
        if budget["modes"] is not None and mode not in budget["modes"]:
            continue
        if any(fnmatch.fnmatchcase(base, name) or fnmatch.fnmatchcase(port, name) for name in budget["names"]):
            return budget
    return None


# ENGINE CLOCK
# The budgets count from the engine's mean register arrival, which sits behind its clk pin by the
# mean insertion of its own tree: late arrivals at SS and early ones at FF, as the flow reports them.
def read_means(path):
    pattern = re.compile(rf"^(ss|ff) registers: mean ({NUMBER}) min ({NUMBER}) max ({NUMBER})")
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        item(False, f"engine clock: cannot read {path} ({error})")
        return None
    means = {}
    for line in lines:
        if re.match(r"^(ss|ff) registers:", line):
            match = pattern.match(line)
            if not match:
                item(False, f"engine clock: line not understood in {path}: {line}")
                return None
            means[match.group(1)] = float(match.group(2))
    for corner in ("ss", "ff"):
        if corner not in means or not math.isfinite(means[corner]) or means[corner] <= 0:
            item(False, f"engine clock: no mean register insertion at {corner.upper()} in {path}")
            return None
    item(True, f"engine clock: mean insertion {means['ss']:.1f} ps at SS and {means['ff']:.1f} ps at FF from {path}")
    return means


# FIGURES
def read_figures(mode, corner):
    path = Path(args.figures) / f"{mode}_{corner}.txt"
    tag = f"{mode} {corner.upper()}"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        item(False, f"{tag}: cannot read {path} ({error})")
        return None
    header = re.fullmatch(rf"mode (\S+) corner (\S+) period ({NUMBER})", lines[0]) if lines else None
    if not header or header.group(1) != mode or header.group(2) != corner:
        item(False, f"{tag}: {path} does not begin with 'mode {mode} corner {corner} period P'")
        return None
    figures = {"period": float(header.group(3)), "taps": {}, "pins": [], "constants": []}
    ended = None
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if ended is not None:
            item(False, f"{tag}: {path} line {number} follows its end line")
            return None
        if len(words) == 3 and words[0] == "tap" and re.fullmatch(NUMBER, words[2]):
            figures["taps"][words[1]] = float(words[2])
        elif len(words) == 3 and words[0] in ("input", "output") and "/" in words[1] \
                and (words[2] == "none" or re.fullmatch(NUMBER, words[2])):
            engine, port = words[1].split("/", 1)
            value = None if words[2] == "none" else float(words[2])
            figures["pins"].append((words[0], engine, port, value))
        elif len(words) == 3 and words[0] == "constant" and "/" in words[1] and words[2] in ("0", "1"):
            figures["constants"].append((words[1], words[2]))
        elif len(words) == 2 and words[0] == "end" and words[1].isdigit():
            ended = int(words[1])
        else:
            item(False, f"{tag}: {path} line {number} not understood: {line}")
            return None
    count = len(figures["pins"]) + len(figures["constants"])
    if ended is None or ended != count:
        item(False, f"{tag}: {path} is incomplete ({count} pins, end line {ended})")
        return None
    if sorted(figures["taps"]) != ENGINES:
        item(False, f"{tag}: clock taps of {', '.join(sorted(figures['taps'])) or 'no engine'} in {path}, "
                    f"where {', '.join(ENGINES)} were expected")
        return None
    ports = {engine: sorted(port for _, owner, port, _ in figures["pins"] if owner == engine) for engine in ENGINES}
    if not ports[ENGINES[0]] or any(ports[engine] != ports[ENGINES[0]] for engine in ENGINES):
        item(False, f"{tag}: the engines in {path} do not show the same pins "
                    f"({', '.join(str(len(ports[engine])) for engine in ENGINES)})")
        return None
    return figures


# JUDGEMENT
# R is the engine's mean register arrival at the top: its clk pin's arrival plus its mean insertion.
# Uncertainty is left out at both ends, since each level's own check holds it.
#   input at SS:   arrival - R <= the budget's input maximum
#   input at FF:   arrival - R >= the budget's input minimum
#   output at SS:  R + period - setup requirement <= the budget's output maximum
#   output at FF:  R - hold requirement >= the budget's output minimum
# With scan_en at 1 the scan flops take their chain input, so a functional pin can have no path in
# mode shift. Such a pin is noted, as long as mode func timed it at the same corner.
def judge(budgets, means, mode, corner, figures, timed):
    limit_index = 1 if corner == "ss" else 0
    late = corner == "ss"
    groups = {}
    for direction, engine, port, value in figures["pins"]:
        budget = budget_for(budgets, port, direction, mode)
        if budget is None:
            item(False, f"{mode} {corner.upper()}: no budget for {direction} {engine}/{port}")
            continue
        group = groups.setdefault((engine, direction, budget["label"]),
                                  {"limit": budget["limits"][direction][limit_index], "used": [], "missing": [],
                                   "idle": []})
        if value is None:
            group["idle" if mode != "func" and (engine, port) in timed else "missing"].append(port)
            continue
        reference = figures["taps"][engine] + means[corner]
        if direction == "input":
            used = value - reference
        elif late:
            used = reference + figures["period"] - value
        else:
            used = reference - value
        group["used"].append((used, port))

    held = {}
    for name, value in figures["constants"]:
        engine, port = name.split("/", 1)
        held.setdefault((port, value), []).append(engine)
    for (port, value), engines in sorted(held.items()):
        print(f"NOTE {mode} {corner.upper()}: {port} of {', '.join(engines)} is held at {value} by the mode's "
              "case analysis, so no path reaches it")

    for (engine, direction, label), group in sorted(groups.items()):
        used = group["used"]
        limit = group["limit"]
        text = f"{mode} {corner.upper()} {engine} {direction} ({label}): {'at most' if late else 'at least'} {limit:.0f} ps"
        if group["idle"]:
            print(f"NOTE {text}: no path reaches {pins(len(group['idle']))} in this mode, all timed in mode func")
        faults = []
        if group["missing"]:
            listing = ", ".join(group["missing"][:4]) + (", ..." if len(group["missing"]) > 4 else "")
            faults.append(f"no path reaches {pins(len(group['missing']))} ({listing})")
        over = [(figure, port) for figure, port in used if (figure > limit if late else figure < limit)]
        if over:
            counts = {}
            for _, port in over:
                counts[port.split("[")[0]] = counts.get(port.split("[")[0], 0) + 1
            listing = ", ".join(f"{base} {count}" for base, count in sorted(counts.items()))
            faults.append(f"{len(over)} of {pins(len(used))} outside ({listing})")
        if used:
            worst, port = max(used) if late else min(used)
            text += f", worst {worst:.1f} ps at {port}"
        if faults:
            item(False, f"{text}; {'; '.join(faults)}")
        elif used:
            item(True, f"{text} ({pins(len(used))})")


budgets = read_budgets(args.budgets)
means = read_means(args.clock_report)
runs = [(mode, corner) for mode in args.modes for corner in ("ss", "ff")]
loaded = {run: read_figures(*run) for run in runs}
if budgets is None or means is None:
    finish()
for (mode, corner), figures in loaded.items():
    if figures is None:
        continue
    func = loaded.get(("func", corner))
    timed = {(engine, port) for _, engine, port, value in func["pins"] if value is not None} if func else set()
    judge(budgets, means, mode, corner, figures, timed)
finish()
