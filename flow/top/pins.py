# ------------------------------------------------------------------------------
# pins.py                Top pins on the north and south edges
# ------------------------------------------------------------------------------

import re
import sys

import odb

source, destination = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
layer = db.getTech().findLayer("M7")


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def ports(*patterns):
    names = [bterm.getName() for bterm in block.getBTerms()]
    found = []
    for pattern in patterns:
        matched = sorted((n for n in names if re.fullmatch(pattern, n)), key=bit_order)
        if not matched:
            sys.exit(f"no port matches {pattern}")
        found += matched
    return found


# ------------------------------------------------------------------------------
# Free M7 tracks
# ------------------------------------------------------------------------------
# Pins take every second M7 track and keep a track clear of the supply straps,
# which run the full height of the die on M7.
width = layer.getWidth()
spacing = layer.getSpacing()
depth = round(0.192 * dbu)
straps = []
for net in block.getNets():
    if not net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() == layer:
                straps.append((box.xMin() - 2 * spacing - width, box.xMax() + 2 * spacing + width))
if not straps:
    sys.exit("no M7 supply straps in the database")

grid = block.findTrackGrid(layer)
tracks = grid.getGridX()
slots = [x for x in tracks[::2]
         if die.xMin() + width < x < die.xMax() - width
         and not any(low < x < high for low, high in straps)]


# ------------------------------------------------------------------------------
# Pin groups
# ------------------------------------------------------------------------------
# The count free slots nearest start in the direction of step, west to east
def allocate(free, count, start, step):
    ordered = sorted(free, key=lambda x: x) if step > 0 else sorted(free, key=lambda x: -x)
    ahead = [x for x in ordered if (x - start) * step >= 0]
    if len(ahead) < count:
        sys.exit(f"only {len(ahead)} free M7 slots beyond {start / dbu:.3f} um, {count} needed")
    taken = ahead[:count]
    for x in taken:
        free.remove(x)
    return sorted(taken)


def make_pins(names, xs, edge):
    for name, x in zip(names, xs):
        bterm = block.findBTerm(name)
        pin = odb.dbBPin.create(bterm)
        if edge == "north":
            odb.dbBox.create(pin, layer, x - width // 2, die.yMax() - depth, x + width // 2, die.yMax())
        else:
            odb.dbBox.create(pin, layer, x - width // 2, die.yMin(), x + width // 2, die.yMin() + depth)
        pin.setPlacementStatus("FIRM")


centre = (die.xMin() + die.xMax()) // 2
part_width = db.findMaster("galeras_part").getWidth()
west_partitions = block.getCoreArea().xMin() + part_width // 2
east_partitions = block.getCoreArea().xMax() - part_width // 2

# North edge: the load port west of the centre line and the store port east of
# it. Both cross partitions 0 and 1 on M7.
north = list(slots)
load = ports(r"ld_valid", r"ld_ready", r"ld_sel\[\d+\]", r"ld_last", r"ld_data\[\d+\]")
store = ports(r"st_valid", r"st_ready", r"st_last", r"st_data\[\d+\]")
make_pins(load, allocate(north, len(load), centre, -1), "north")
make_pins(store, allocate(north, len(store), centre, +1), "north")

# South edge: clocks, resets and test controls on the centre line, the
# AHB-Lite slave to the west with the hclk chain, and start and done to the
# east.
south = list(slots)
control = ports(r"clk", r"rst_n", r"test_mode", r"scan_en", r"hresetn", r"hclk")
middle = allocate(south, len(control), centre, +1)
make_pins(control, middle, "south")

ahb = ports(r"hsel", r"hready", r"hreadyout", r"hresp", r"htrans\[\d+\]", r"hwrite", r"hsize\[\d+\]",
            r"hburst\[\d+\]", r"hprot\[\d+\]", r"hmastlock", r"haddr\[\d+\]", r"hwdata\[\d+\]", r"hrdata\[\d+\]",
            r"scan_in\[57\]", r"scan_out\[57\]")
make_pins(ahb, allocate(south, len(ahb), middle[0], -1), "south")

handshake = ports(r"start", r"done")
make_pins(handshake, allocate(south, len(handshake), middle[-1], +1), "south")

# Scan pins of the partitions sit under the middle of each partition pair.
# The scan stitcher cuts the top's clk flops into nine strips from west to
# east, so each of those chains gets its pins under its own strip.
core = block.getCoreArea()


def pair(names, target):
    half = len(names) // 2
    xs = allocate(south, half, target, -1) + allocate(south, len(names) - half, target, +1)
    make_pins(names, xs, "south")


for partitions, target in (((0, 2), west_partitions), ((1, 3), east_partitions)):
    names = []
    for partition in partitions:
        for bit in range(12 * partition, 12 * partition + 12):
            names += [f"scan_in[{bit}]", f"scan_out[{bit}]"]
    pair(names, target)

for chain in range(9):
    target = core.xMin() + (2 * chain + 1) * core.dx() // 18
    pair([f"scan_in[{48 + chain}]", f"scan_out[{48 + chain}]"], target)

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
if unplaced:
    sys.exit(f"ports without a pin: {' '.join(unplaced[:10])}")

signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
print(f"pins placed: {len(load) + len(store)} north, {len(signals) - len(load) - len(store)} south")
odb.write_db(db, destination)
