# ------------------------------------------------------------------------------
# macros.py              Partition and spine SRAM placement
# ------------------------------------------------------------------------------

import collections
import sys

import odb

source, destination = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def microns(value):
    return value / dbu


def snap(value, grid_um):
    grid = round(grid_um * dbu)
    return int(round(value / grid)) * grid


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{inst.getName():40s} {inst.getMaster().getName():16s} {orient:3s} "
          f"({microns(box.xMin()):8.3f}, {microns(box.yMin()):8.3f}) ({microns(box.xMax()):8.3f}, {microns(box.yMax()):8.3f})")


# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# Partitions 0 and 1 stand in the north corners in R0, and 2 and 3 in the
# south corners in MX, so every port edge faces the spine.
partitions = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == "galeras_part":
        partitions[inst.getName()] = inst
if sorted(partitions) != ["u_part0", "u_part1", "u_part2", "u_part3"]:
    sys.exit(f"partition instances are {sorted(partitions)}, expected u_part0 to u_part3")

part_master = partitions["u_part0"].getMaster()
part_width = part_master.getWidth()
part_height = part_master.getHeight()
west = core.xMin()
east = core.xMax() - part_width
north = core.yMax() - part_height
south = core.yMin()

place(partitions["u_part0"], west, north, "R0")
place(partitions["u_part1"], east, north, "R0")
place(partitions["u_part2"], west, south, "MX")
place(partitions["u_part3"], east, south, "MX")

# ------------------------------------------------------------------------------
# Channel of each SRAM
# ------------------------------------------------------------------------------
# Each SRAM feeds one partition through registers, so its channel is the
# partition that its read data reaches first in the netlist.
channel_of_partition = {inst: int(name[-1]) for name, inst in partitions.items()}


def fed_partition(sram):
    votes = collections.Counter()
    for iterm in sram.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        seen = set()
        frontier = [iterm.getNet()]
        for _ in range(8):
            reached = None
            following = []
            for net in frontier:
                for sink in net.getITerms():
                    inst = sink.getInst()
                    if inst in channel_of_partition and sink.isInputSignal():
                        reached = channel_of_partition[inst]
                        break
                    if inst.getMaster().isBlock() or inst.getId() in seen:
                        continue
                    seen.add(inst.getId())
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            following.append(output.getNet())
                if reached is not None:
                    break
            if reached is not None:
                votes[reached] += 1
                break
            frontier = following
    if not votes:
        sys.exit(f"{sram.getName()} reaches no partition")
    return votes.most_common(1)[0][0]


tile_buffers = {}
kernel_stores = {}
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name == "fakeram_256x128":
        tile_buffers[fed_partition(inst)] = inst
    elif name == "fakeram_256x64":
        kernel_stores[fed_partition(inst)] = inst
if sorted(tile_buffers) != [0, 1, 2, 3] or sorted(kernel_stores) != [0, 1, 2, 3]:
    sys.exit(f"SRAM channels: tile buffers {sorted(tile_buffers)}, kernel stores {sorted(kernel_stores)}")

# ------------------------------------------------------------------------------
# Spine row
# ------------------------------------------------------------------------------
# All eight stand upright in one row across the spine. A channel's tile buffer
# and kernel store face each other across a feed gap, since fakeram pins are on
# the left edge in R0 and the right edge in MY. The west half holds channels 0
# and 2 and the east half mirrors it with 3 and 1, each pair centred under its
# partitions. R0 and MY keep the M4 pins on track, and R180 and MX would not.
tile_width = tile_buffers[0].getMaster().getWidth()
tile_height = tile_buffers[0].getMaster().getHeight()
kernel_width = kernel_stores[0].getMaster().getWidth()
kernel_height = kernel_stores[0].getMaster().getHeight()
# The feed gap, 240 sites, holds the feed registers and the hold buffers of
# both macros' inputs, about a thousand at five an input.
feed_gap = round(12.96 * dbu)

row_bottom = snap((core.yMin() + core.yMax() - tile_height) // 2, 0.048)
row_top = row_bottom + tile_height
cluster = tile_width + feed_gap + kernel_width
half_centre = core.xMin() + part_width // 2
first = half_centre - cluster

# Kernel stores lean towards their own partition, leaving room for logic on
# the far side.
north_kernel = snap(row_top - kernel_height, 0.048)
south_kernel = row_bottom

for slot, channel in enumerate((0, 2)):
    x = first + slot * cluster
    y_kernel = north_kernel if channel < 2 else south_kernel
    place(tile_buffers[channel], x, row_bottom, "MY")
    place(kernel_stores[channel], x + tile_width + feed_gap, y_kernel, "R0")

mirror = core.xMin() + core.xMax()
for slot, channel in enumerate((1, 3)):
    x = mirror - (first + slot * cluster)
    y_kernel = north_kernel if channel < 2 else south_kernel
    place(tile_buffers[channel], x - tile_width, row_bottom, "R0")
    place(kernel_stores[channel], x - tile_width - feed_gap - kernel_width, y_kernel, "MY")

for inst in list(tile_buffers.values()) + list(kernel_stores.values()):
    if inst.getLocation()[1] % round(0.048 * dbu):
        sys.exit(f"{inst.getName()} is off the M4 track grid")

odb.write_db(db, destination)
