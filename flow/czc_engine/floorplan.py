import math
import os
import re
import openroad
import odb

out = os.environ["OUT_DIR"]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(f"{out}/2_2_scan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def units(value):
    return int(round(value * dbu))


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


# SRAM ROLES
# The netlist's module tree gives the instance path of each buffer unit, and the SRAMs are the
# block masters found under that path.
with open(f"{out}/1_synth.v") as netlist:
    lines = netlist.readlines()
module_re = re.compile(r"^module\s+\\?(\S+?)\s*\(")
modules = {match.group(1) for match in map(module_re.match, lines) if match}
instance_re = re.compile(r"^\s+\\?(\S+)\s+\\?(\S+)\s*\(")
children = {}
for line in lines:
    match = module_re.match(line)
    if match:
        current = children.setdefault(match.group(1), [])
        continue
    match = instance_re.match(line)
    if match and match.group(1) in modules:
        current.append((match.group(1), match.group(2)))

unit_paths = {}


def walk(module, path):
    for child, name in children.get(module, []):
        child_path = f"{path}{name}/"
        unit_paths.setdefault(child.split("$")[0], []).append(child_path)
        walk(child, child_path)


walk(os.environ["DESIGN"], "")
srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def role(unit):
    found = [inst for inst in srams
             if any(inst.getName().startswith(path) for path in unit_paths.get(unit, []))]
    return sorted(found, key=lambda inst: inst.getName())


staging = role("czc_stage_buf")
packed = role("czc_packed_buf")
metadata = role("czc_meta_buf")
print(f"floorplan: staging {[i.getName() for i in staging]}")
print(f"floorplan: packed {[i.getName() for i in packed]}")
print(f"floorplan: metadata {[i.getName() for i in metadata]}")
if (len(staging), len(packed), len(metadata)) != (2, 2, 1) or len(srams) != 5:
    raise SystemExit(f"floorplan: expected 2 staging, 2 packed and 1 metadata SRAM among {len(srams)}")

# OUTLINE
# Cells (scan flops and their ties included) and SRAMs together fill the utilisation target. The
# height is a multiple of 2.16 um (8 rows), so that SRAMs flush with the north edge keep their M4
# pins on track. Rows stop two rows short of the north and south edges, since pdngen leaves a
# rail that straddles the outline without a via, and four sites short of the west and east
# edges, since pdngen makes a rail that reaches the outline into a supply pin.
site = block.getDataBase().getLibs()[0].findSite(os.environ["SITE"])
row_height = microns(site.getHeight())
site_width = microns(site.getWidth())
cell_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
                for inst in block.getInsts() if not inst.getMaster().isBlock())
sram_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
                for inst in srams)
# The outline is frozen at the one that run e6 derived from its synthesized area, so that a later
# RTL fix moves the utilization and not the engine's abstract at the top.
width = float(os.environ["OUTLINE_WIDTH"])
height = float(os.environ["OUTLINE_HEIGHT"])
if abs(snap(width, 8 * site_width) - width) > 1e-6 or abs(snap(height, 2.16) - height) > 1e-6:
    raise SystemExit(f"floorplan: outline {width} x {height} um is off the 8-site and 8-row grid")
utilization = (cell_area + sram_area) / (width * height)
print(f"floorplan: cells {cell_area:.0f} um2, SRAMs {sram_area:.0f} um2, outline {width:.3f} x {height:.3f} um,"
      f" {100 * utilization:.1f}% utilization")

margin_y = 2 * row_height
margin_x = 4 * site_width
design.evalTclString(
    f"initialize_floorplan -site {os.environ['SITE']} -die_area {{0 0 {width} {height}}}"
    f" -core_area {{{margin_x:.3f} {margin_y:.3f} {width - margin_x:.3f} {height - margin_y:.3f}}}")
design.evalTclString(f"source {os.environ['TRACKS_TCL']}")

# SRAM PLACEMENT
# Staging at the west end, mirrored so that its pins face east; packed at the east end, pins
# facing west; metadata in the middle. All are flush with the north edge, with a gap of 8 rows
# between a stacked pair.
gap = 2.16


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(units(x), units(y))
    inst.setPlacementStatus("FIRM")


def size(inst):
    return microns(inst.getMaster().getWidth()), microns(inst.getMaster().getHeight())


top = height
for inst in staging:
    sram_width, sram_height = size(inst)
    place(inst, 0.0, top - sram_height, "MY")
    top -= sram_height + gap
top = height
for inst in packed:
    sram_width, sram_height = size(inst)
    place(inst, math.floor((width - sram_width) / site_width) * site_width, top - sram_height, "R0")
    top -= sram_height + gap
sram_width, sram_height = size(metadata[0])
place(metadata[0], snap((width - sram_width) / 2, site_width), height - sram_height, "R0")

# KEEP-OUTS
# A hard halo keeps cells off each SRAM's edges. In front of the pin edge a soft blockage keeps
# global placement out, so that the hold buffers and the SRAM-side registers find room there.
halo = float(os.environ["HALO"])
keepout = float(os.environ["PIN_KEEPOUT"])
for inst in srams:
    box = inst.getBBox()
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    odb.dbBlockage_create(block, max(0, x1 - units(halo)), max(0, y1 - units(halo)),
                          min(units(width), x2 + units(halo)), min(units(height), y2 + units(halo)))
    if inst.getOrient() == "MY":
        soft = odb.dbBlockage_create(block, x2, max(0, y1 - units(halo)), x2 + units(keepout), y2)
    else:
        soft = odb.dbBlockage_create(block, x1 - units(keepout), max(0, y1 - units(halo)), x1, y2)
    soft.setSoft()

design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")
design.writeDb(f"{out}/2_3_floorplan.odb")
