import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Hold buffer area and SLVT share over the engine and the top together.")
parser.add_argument("--engine", default="build/czc_engine/6_final.odb")
parser.add_argument("--top", default="build/chalet_zc/6_final.odb")
parser.add_argument("--engines", type=int, default=4, help="engine instances that the top must hold")
parser.add_argument("--hold-limit", type=float, default=10.0, help="percent of cell area")
parser.add_argument("--slvt-limit", type=float, default=25.0, help="percent of cells")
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
    print(f"cell_mix: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


# CELL CLASSES
# Fill, decaps and taps are not logic and are left out of both counts. SRAMs and engines count
# neither as cells nor as area; an engine's own cells come from its database.
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# repair_timing -hold names every buffer that it inserts hold<N>, and ECOs keep the name. The
# delay cells that the flow puts in front of scan inputs are named scan_hold_<stage>_<N>, and
# those at engine pins short of their port budget at FF port_budget_<N>.
hold_name = re.compile(r"(^|/)(hold\d+|hold_inner_[\d_]+|scan_hold_[a-z]+_\d+|port_budget_\d+)$")
buffer_master = re.compile(r"^(BUF|HB)")
# Spare cell groups are counted apart, outside both the cells and the area.
spare_name = re.compile(r"(^|/)spare_\d+_")


def tally(path, level):
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        item(False, f"{level}: cannot read {path} ({error})")
        return None
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        item(False, f"{level}: no block in {path}")
        return None
    dbu = block.getDbUnitsPerMicron()
    counts = {"cells": 0, "area": 0.0, "slvt": 0, "hold": 0, "hold_area": 0.0, "engines": 0, "odd_hold": [],
              "spares": 0, "spare_area": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.getName() == "czc_engine":
            counts["engines"] += 1
            continue
        if master.isBlock() or physical.match(name):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if spare_name.search(inst.getName()):
            counts["spares"] += 1
            counts["spare_area"] += area
            continue
        counts["cells"] += 1
        counts["area"] += area
        if name.endswith("_ASAP7_75t_SL"):
            counts["slvt"] += 1
        if hold_name.search(inst.getName()):
            counts["hold"] += 1
            counts["hold_area"] += area
            if not buffer_master.match(name):
                counts["odd_hold"].append(f"{inst.getName()} ({name})")
    print(f"NOTE {level} {path}: {counts['cells']} cells, {counts['area']:.1f} um2, "
          f"{counts['slvt']} SLVT, {counts['hold']} hold buffers of {counts['hold_area']:.1f} um2")
    share = 100.0 * counts["spare_area"] / counts["area"] if counts["area"] else 0.0
    print(f"NOTE {level}: {counts['spares']} spare cells of {counts['spare_area']:.1f} um2 apart, "
          f"{share:.2f}% of the cell area")
    item(not counts["odd_hold"], f"{level}: every hold<N> instance is a buffer or delay cell"
         + (f", not {' '.join(counts['odd_hold'][:5])}" if counts["odd_hold"] else ""))
    return counts


for path in (args.engine, args.top):
    item(os.path.isfile(path), f"database {path}")
if failed:
    finish()
engine = tally(args.engine, "czc_engine")
top = tally(args.top, "chalet_zc")
if engine is None or top is None:
    finish()

# BOTH LEVELS
item(top["engines"] == args.engines, f"chalet_zc holds {top['engines']} czc_engine instances (expected {args.engines})")
copies = top["engines"]
cells = top["cells"] + copies * engine["cells"]
area = top["area"] + copies * engine["area"]
hold_area = top["hold_area"] + copies * engine["hold_area"]
slvt = top["slvt"] + copies * engine["slvt"]
item(engine["hold"] > 0 or top["hold"] > 0, f"hold buffers found: {engine['hold']} an engine, {top['hold']} at the top")
item(engine["cells"] > 0 and area > 0, f"logic cells found: {engine['cells']} an engine, {top['cells']} at the top")
if not cells or area <= 0:
    finish()
hold_share = 100.0 * hold_area / area
item(hold_share < args.hold_limit,
     f"hold buffer area {hold_area:.1f} of {area:.1f} um2 = {hold_share:.2f}% (limit under {args.hold_limit}%)")
slvt_share = 100.0 * slvt / cells
item(slvt_share <= args.slvt_limit,
     f"SLVT cells {slvt} of {cells} = {slvt_share:.2f}% (limit {args.slvt_limit}%)")
finish()
