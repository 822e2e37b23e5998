#!/usr/bin/env python3
import argparse
import json
import math
import os
import sys

parser = argparse.ArgumentParser(description="Static IR drop of an engine and of the top together.")
parser.add_argument("--out", default="build/signoff", help="folder that holds NAME/report.json of each level")
parser.add_argument("--engine-report", help="in place of OUT/czc_engine/report.json")
parser.add_argument("--top-report", help="in place of OUT/chalet_zc/report.json")
parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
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


# FIGURES
# The figure is read from the report's figures, else from the check that gives it.
def drop(level, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        item(False, f"{level}: cannot read {path} ({error})")
        return None
    if not isinstance(report, dict) or not isinstance(report.get("figures", {}), dict) \
            or not isinstance(report.get("checks", {}), dict):
        item(False, f"{level}: {path} is not a sign-off report")
        return None
    value = report.get("figures", {}).get("ir_drop_pct")
    source = "figures"
    if value is None:
        for name, check in report.get("checks", {}).items():
            figures = check.get("figures", {}) if isinstance(check, dict) else {}
            figure = figures.get("ir_drop_pct") if isinstance(figures, dict) else None
            if figure is not None:
                value = figure.get("value") if isinstance(figure, dict) else figure
                source = f"check {name} ({check.get('status')})"
                # A figure from a check that did not finish its analysis is not a measurement.
                if str(check.get("status")).lower() not in ("pass", "fail", "open", "pending"):
                    item(False, f"{level}: ir_drop_pct of {path} comes from {source}, which did not run to the end")
                    return None
                break
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value) or value < 0:
        item(False, f"{level}: no ir_drop_pct in {path}")
        return None
    # A drop of exactly zero means that no current reached the grid.
    if value == 0:
        item(False, f"{level}: ir_drop_pct is 0 in {path}, so the analysis saw no current")
        return None
    item(True, f"{level}: ir_drop_pct {value:.3f}% from {source} of {path} (verdict {report.get('verdict')})")
    return value


engine = drop("czc_engine", args.engine_report or os.path.join(args.out, "czc_engine", "report.json"))
top = drop("chalet_zc", args.top_report or os.path.join(args.out, "chalet_zc", "report.json"))

# SUM
# An engine's rails hang from the top's grid, so its worst drop adds to the top's worst drop.
if engine is not None and top is not None:
    total = engine + top
    item(total <= args.limit, f"engine {engine:.3f}% plus top {top:.3f}% = {total:.3f}% (limit {args.limit}%)")
else:
    item(False, f"engine plus top drop against {args.limit}%: a figure is missing")

print(f"ir_total: {passed} passed, {failed} failed")
sys.exit(1 if failed or not passed else 0)
