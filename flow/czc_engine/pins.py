import os
import re
import openroad
import odb

out = os.environ["OUT_DIR"]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(f"{out}/3_1_pdn.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layer = block.getDataBase().getTech().findLayer(os.environ["PIN_LAYER"])
die = block.getDieArea()

# FREE TRACKS
# Pins sit on the layer's tracks along the south edge, clear of the supply straps there.
pin_width = layer.getWidth()
pin_length = max(4 * layer.getPitchY(), int(layer.getArea() * dbu * dbu / pin_width) + 1)
clearance = layer.getSpacing() + pin_width // 2
straps = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.getTechLayer() == layer and box.yMin() <= die.yMin() + 10 * dbu:
                    straps.append((box.xMin() - clearance, box.xMax() + clearance))
tracks = [x for x in block.findTrackGrid(layer).getGridX()
          if die.xMin() + pin_width <= x <= die.xMax() - pin_width
          and not any(low <= x <= high for low, high in straps)]

# PORT GROUPS
bit_re = re.compile(r"^(\w+?)(?:\[(\d+)\])?$")


def ordered(prefix):
    found = [term for term in block.getBTerms() if term.getName().startswith(prefix)]
    bases = []
    for term in found:
        base = bit_re.match(term.getName()).group(1)
        if base not in bases:
            bases.append(base)
    return sorted(found, key=lambda term: (bases.index(bit_re.match(term.getName()).group(1)),
                                          int(bit_re.match(term.getName()).group(2) or 0)))


tile = ordered("tile_")
sector = ordered("sector_")
clock = block.findBTerm("clk")
west_of_clock = [block.findBTerm("rst_n"), block.findBTerm("scan_en")] + ordered("scan_in")
east_of_clock = ordered("scan_out")
supplies = [term for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")]
placed = {clock} | set(tile) | set(sector) | set(west_of_clock) | set(east_of_clock) | set(supplies)
stray = [term.getName() for term in block.getBTerms() if term not in placed]
if stray:
    raise SystemExit(f"pins: ports outside every group: {stray}")


def place(term, x):
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, x - pin_width // 2, die.yMin(), x + pin_width // 2, die.yMin() + pin_length)
    pin.setPlacementStatus("FIRM")


def spread(terms, candidates):
    if len(terms) > len(candidates):
        raise SystemExit(f"pins: {len(terms)} pins for {len(candidates)} free tracks")
    step = len(candidates) / len(terms)
    for index, term in enumerate(terms):
        place(term, candidates[int(index * step + step / 2)])


# CLOCK, RESET AND SCAN
# The clock takes the free track nearest the middle, with reset and scan pins four tracks apart
# on either side of it.
middle = (die.xMin() + die.xMax()) // 2
centre = min(range(len(tracks)), key=lambda index: abs(tracks[index] - middle))
place(clock, tracks[centre])
for offset, term in enumerate(west_of_clock, start=1):
    place(term, tracks[centre - 4 * offset])
for offset, term in enumerate(east_of_clock, start=1):
    place(term, tracks[centre + 4 * offset])
west_end = centre - 4 * (len(west_of_clock) + 2)
east_start = centre + 4 * (len(east_of_clock) + 2)

# TILE AND SECTOR PINS
spread(tile, tracks[:west_end])
spread(sector, tracks[east_start:])
print(f"pins: {len(tile)} tile, {len(sector)} sector, {len(west_of_clock) + len(east_of_clock) + 1} clock, reset and scan "
      f"on {layer.getName()}, {len(tracks)} free tracks")

design.writeDb(f"{out}/3_2_pins.odb")
