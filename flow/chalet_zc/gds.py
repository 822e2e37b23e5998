import os
import re
import sys

import klayout.db as kdb

out = os.environ["OUT_DIR"]
platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
engine_gds = os.environ["TOP_ENGINE_GDS"]

# READER SETTINGS
# The platform's .lyt names its technology LEF relative to the DEF's folder, so every LEF is
# given here by its full path. Without that the signal vias go missing with only a warning.
technology = kdb.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefs = ([os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
        + [os.environ["TOP_ENGINE_LEF"]])
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False

# DEF
layout = kdb.Layout()
layout.read(f"{out}/6_final.def", options)
top = layout.cell(design)

# CELL LAYOUTS
# Cells from the LEFs are emptied and filled from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{name}_220121a.gds")

# ENGINE LAYOUT
# The engine's GDS holds its own via cells, whose names can match the top's with other shapes.
# Every engine cell that is not a kit cell, a fakeram or the engine itself is renamed before the
# merge. Kit cells are the same on both sides, so the engine's copy may overwrite the top's.
engine = kdb.Layout()
engine.read(engine_gds)
kit_cell = re.compile(r"_ASAP7_75t_(L|R|SL)$|^fakeram")
for cell in engine.each_cell():
    if cell.name != "czc_engine" and not kit_cell.search(cell.name):
        cell.name = f"czc_engine_{cell.name}"
merged = f"{out}/czc_engine_renamed.gds"
engine.write(merged)
merge_options = kdb.LoadLayoutOptions()
merge_options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(merged, merge_options)
os.remove(merged)

streamed = kdb.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

# CHECKS
# The fakerams have no layout in the kit, so they stay empty, as black boxes.
allowed_empty = re.compile(r"^fakeram")
faults = []
for cell in streamed.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        faults.append(f"cell {cell.name} has no layout")
    if cell.name != design and cell.parent_cells() == 0:
        faults.append(f"cell {cell.name} is an orphan")
engines = [cell for cell in streamed.each_cell() if cell.name.startswith("czc_engine")]
engine_cell = streamed.cell("czc_engine")
if engine_cell is None or engine_cell.child_instances() == 0:
    faults.append("the engine cell has no layout")
renamed = sum(1 for cell in streamed.each_cell() if re.match(r"czc_engine\$\d+$", cell.name))
if renamed:
    faults.append(f"{renamed} copies of the engine cell, so the merge did not replace the abstract")
vias = sum(1 for cell in streamed.each_cell() if cell.name.startswith("VIA_"))
print(f"gds: {streamed.cells()} cells, {vias} via cells, {len(engines)} engine cells")
if vias == 0:
    faults.append("no via cells, so the LEF vias were not found")
for fault in faults:
    print(f"gds: {fault}")
if faults:
    sys.exit(1)

streamed.write(f"{out}/6_final.gds")
