import os
import re
import sys
import klayout.db as kdb

out = os.environ["OUT_DIR"]
platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]

# READER SETTINGS
# The platform's .lyt names its technology LEF relative to the DEF's folder, so every LEF is
# given here by its full path. Without that the signal vias go missing with only a warning.
technology = kdb.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# DEF
layout = kdb.Layout()
layout.read(f"{out}/6_final.def", options)
top = layout.cell(design)

# CELL LAYOUTS
# Cells from the LEFs are emptied and filled from the kit's GDS. The fakerams have no GDS in
# the kit and stay empty, as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{name}_220121a.gds")

streamed = kdb.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

# CHECKS
allowed_empty = re.compile(r"^fakeram")
faults = []
for cell in streamed.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        faults.append(f"cell {cell.name} has no layout")
    if cell.name != design and cell.parent_cells() == 0:
        faults.append(f"cell {cell.name} is an orphan")
vias = sum(1 for cell in streamed.each_cell() if cell.name.startswith("VIA_"))
print(f"gds: {streamed.cells()} cells, {vias} via cells")
if vias == 0:
    faults.append("no via cells, so the LEF vias were not found")
for fault in faults:
    print(f"gds: {fault}")
if faults:
    sys.exit(1)

streamed.write(f"{out}/6_final.gds")
