# ------------------------------------------------------------------------------
# spares.py              Spare cell groups after global placement
# ------------------------------------------------------------------------------

import argparse
import json
import math
import os
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--manifest", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.input)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
design = block.getName()

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------
VT = os.environ.get("VT", "L")
GATES = [
    ("inv0",  "INVx2",   ["A"]),
    ("inv1",  "INVx2",   ["A"]),
    ("nand0", "NAND2x1", ["A", "B"]),
    ("nand1", "NAND2x1", ["A", "B"]),
    ("nor0",  "NOR2x1",  ["A", "B"]),
    ("nor1",  "NOR2x1",  ["A", "B"]),
    ("aoi",   "AOI21x1", ["A1", "A2", "B"]),
    ("oai",   "OAI21x1", ["A1", "A2", "B"]),
    ("ao",    "AO21x1",  ["A1", "A2", "B"]),
    ("oa",    "OA21x2",  ["A1", "A2", "B"]),
    ("xor",   "XOR2x1",  ["A", "B"]),
    ("buf2",  "BUFx2",   ["A"]),
    ("buf4",  "BUFx4",   ["A"]),
]
FLOP = ("flop", "SDFHx1", ["D"])


def master(base):
    found = db.findMaster("%s_ASAP7_75t_%s" % (base, VT))
    if found is None:
        raise SystemExit("spares: no master %s_ASAP7_75t_%s" % (base, VT))
    return found


# ------------------------------------------------------------------------------
# Plan by level
# ------------------------------------------------------------------------------
# Hot spots: (instance pattern, groups, clock of their flops, groups with a
# flop). The groups of a hot spot sit at the k-means centres of its placed
# cells. Coverage groups then go where row points are still out of reach.
# A spare flop takes the clock net of the nearest register of its hot spot.
# In the partition that is the gated datapath clock of the banks: the only
# free registers there are the port rows along the south edge, and spares
# hung on their tree from all over the core lengthened it, which cost 300
# more hold buffers on the port inputs and pushed the power over its goal.
if design == "galeras_part":
    SPARE_FLOPS = int(os.environ.get("SPARE_FLOPS_PER_BANK", "2"))
    HOT_SPOTS = [(r"^g_bank\[%d\]\.(?!.*u_sram$)" % bank, 3, "local", SPARE_FLOPS) for bank in range(4)]
elif design == "galeras":
    HOT_SPOTS = [(r"^g_requant\[%d\]\.u_requant\.(result|quotient_low|upper_|negative|round_up)" % channel,
                  1, "clk", 1) for channel in range(4)]
    HOT_SPOTS += [
        (r"^u_ahb_slave\.",   1, "hclk", 1),
        (r"^u_config_cdc\.",  2, "hclk", 2),
        (r"^u_sequencer\.",   1, "clk",  1),
        (r"^u_store_port\.",  1, "clk",  1),
    ]
else:
    raise SystemExit("spares: no plan for %s" % design)

REACH = float(os.environ.get("SPARE_REACH_UM", "25"))
LIMIT = 1.2 * REACH
SAMPLE = 4.0
ROW_STEP = 8


def is_physical(inst):
    name = inst.getMaster().getName()
    return inst.getMaster().isBlock() or name.startswith(("TAPCELL", "FILLER", "DECAP"))


cells = [inst for inst in block.getInsts() if not is_physical(inst) and not inst.getName().startswith("spare_")]
if any(inst.getName().startswith("spare_") for inst in block.getInsts()):
    raise SystemExit("spares: the input already holds spare cells")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu)


def kmeans(points, count):
    points = sorted(points)
    centres = [points[(2 * index + 1) * len(points) // (2 * count)] for index in range(count)]
    for _ in range(30):
        members = [[] for _ in centres]
        for point in points:
            nearest = min(range(count), key=lambda index: math.dist(point, centres[index]))
            members[nearest].append(point)
        centres = [(sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group))
                   if group else centres[index] for index, group in enumerate(members)]
    return centres


# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------
blocked = []
for blockage in block.getBlockages():
    box = blockage.getBBox()
    blocked.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
# SRAMs keep their pin access clear. A partition abutting a channel has no
# pins on that side.
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        margin = 1.0 if inst.getMaster().getName() == "galeras_part" else 6.0
        blocked.append((box.xMin() / dbu - margin, box.yMin() / dbu - margin,
                        box.xMax() / dbu + margin, box.yMax() / dbu + margin))


def free(x, y):
    return not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blocked)


samples = []
for row in block.getRows()[::ROW_STEP]:
    box = row.getBBox()
    y = (box.yMin() + box.yMax()) / 2.0 / dbu
    x = box.xMin() / dbu + SAMPLE / 2
    while x < box.xMax() / dbu:
        if free(x, y):
            samples.append((x, y))
        x += SAMPLE


def nearest_free(point):
    return min(samples, key=lambda sample: math.dist(sample, point))


groups = []
def clock_source(net):
    # Clock port and clock gate above a register's clock net
    gate = None
    for _ in range(64):
        ports = [port for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName(), gate
        sources = [term for term in net.getITerms() if term.isOutputSignal()]
        if not sources:
            break
        inst = sources[0].getInst()
        if inst.findITerm("GCLK") is not None:
            gate = gate or inst.getName()
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            break
        net = inputs[0].getNet()
    raise SystemExit("spares: no clock port above %s" % net.getName())


for pattern, count, clock, flops in HOT_SPOTS:
    members = [inst for inst in cells if re.search(pattern, inst.getName().replace("\\", ""))]
    if len(members) < count:
        raise SystemExit("spares: hot spot %s matches %d cells" % (pattern, len(members)))
    for index, point in enumerate(kmeans([centre(inst) for inst in members], count)):
        group = {"place": nearest_free(point), "clock": None, "gate": None, "clock_net": None, "reason": pattern}
        if index < flops and clock == "local":
            registers = [inst for inst in members if inst.findITerm("SI") is not None]
            nearest = min(registers, key=lambda inst: math.dist(centre(inst), point))
            group["clock_net"] = nearest.findITerm("CLK").getNet()
            group["clock"], group["gate"] = clock_source(group["clock_net"])
        elif index < flops:
            group["clock_net"] = block.findBTerm(clock).getNet()
            group["clock"] = clock
        groups.append(group)

# Coverage: each new group goes to the row point that brings the most points
# still out of reach within REACH of a group.
def distance(sample):
    return min(math.dist(sample, group["place"]) for group in groups)


uncovered = {index for index, sample in enumerate(samples) if distance(sample) > REACH}
candidates = samples[::2]
reachable = [{index for index in uncovered if math.dist(candidate, samples[index]) <= REACH}
             for candidate in candidates]
while any(distance(samples[index]) > LIMIT for index in uncovered):
    best = max(range(len(candidates)), key=lambda index: (len(reachable[index] & uncovered), -index))
    groups.append({"place": candidates[best], "clock": None, "gate": None, "clock_net": None,
                   "reason": "coverage"})
    uncovered -= reachable[best]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Inputs go to the group's own low tie and outputs stay open. Gates carry
# dont_touch; the flop stays free for the tree and scan stages, and its clock
# pin joins the clock port's net, so that it becomes an ungated sink.
# Supplies are joined here, since global_connect skips dont_touch cells.
supplies = {net.getSigType(): net for net in block.getNets() if net.isSpecial() and net.getSigType() in ("POWER", "GROUND")}
if set(supplies) != {"POWER", "GROUND"}:
    raise SystemExit("spares: no supply nets")
manifest = {"design": design, "groups": []}
tie_low = master("TIELOx1")
tie_high = master("TIEHIx1")
for number, group in enumerate(groups):
    prefix = "spare_g%02d" % number
    x, y = group["place"]
    low = odb.dbNet_create(block, prefix + "_lo")
    high = odb.dbNet_create(block, prefix + "_hi")
    low.setSigType("SIGNAL")
    high.setSigType("SIGNAL")
    contents = GATES + ([FLOP] if group["clock"] else [])
    placed = [("tielo", tie_low, "L", low), ("tiehi", tie_high, "H", high)]
    for role, base, _ in contents:
        placed.append((role, master(base), None, None))

    record = {"name": prefix, "place_um": [round(x, 3), round(y, 3)], "clock": group["clock"], "gate": group["gate"],
              "reason": group["reason"], "cells": []}
    # Two rows side by side around the group's place; legalization settles them
    cursor = [int(x * dbu) - sum(item[1].getWidth() for item in placed) // 4] * 2
    for index, (role, cell_master, tie, net) in enumerate(placed):
        inst = odb.dbInst_create(block, cell_master, "%s_%s" % (prefix, role))
        inst.setLocation(cursor[index % 2], int((y + 0.27 * (index % 2)) * dbu))
        cursor[index % 2] += cell_master.getWidth()
        inst.setPlacementStatus("PLACED")
        for iterm in inst.getITerms():
            if iterm.getSigType() in supplies:
                iterm.connect(supplies[iterm.getSigType()])
        tied = {}
        if tie is not None:
            inst.findITerm(tie).connect(net)
        elif role == "flop":
            inst.findITerm("D").connect(low)
            inst.findITerm("CLK").connect(group["clock_net"])
            inst.findITerm("SE").connect(block.findBTerm("scan_en").getNet())
            tied = {"D": low.getName()}
        else:
            for pin in dict((item[0], item[2]) for item in contents)[role]:
                inst.findITerm(pin).connect(low)
                tied[pin] = low.getName()
        if role != "flop":
            inst.setDoNotTouch(True)
        record["cells"].append({"name": inst.getName(), "master": cell_master.getName(), "tied": tied})
    low.setDoNotTouch(True)
    high.setDoNotTouch(True)
    manifest["groups"].append(record)

odb.write_db(db, arguments.output)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
placed_cells = len(cells)
spare_cells = sum(len(group["cells"]) for group in manifest["groups"])
flops = {}
for group in manifest["groups"]:
    if group["clock"]:
        flops[group["clock"]] = flops.get(group["clock"], 0) + 1
reach = max(min(math.dist(sample, group["place"]) for group in groups) for sample in samples)
manifest["summary"] = {"groups": len(groups), "spare_cells": spare_cells, "logic_cells": placed_cells,
                       "flops": flops, "reach_um": round(reach, 1)}
with open(arguments.manifest, "w") as stream:
    json.dump(manifest, stream, indent=1)

with open(arguments.report, "w") as stream:
    stream.write("%-10s %9s %9s  %-6s %s\n" % ("group", "x um", "y um", "flop", "placed for"))
    for group in manifest["groups"]:
        stream.write("%-10s %9.2f %9.2f  %-6s %s\n" % (group["name"], group["place_um"][0], group["place_um"][1],
                                                       group["clock"] or "-", group["reason"]))
    stream.write("\ngroups %d, spare cells %d (%.2f %% of %d cells before them), flops %s, "
                 "farthest row point from a group %.1f um\n"
                 % (len(groups), spare_cells, 100.0 * spare_cells / placed_cells, placed_cells,
                    " ".join("%s %d" % item for item in sorted(flops.items())) or "none", reach))
print("spares: %d groups, %d cells, flops %s, reach %.1f um" % (len(groups), spare_cells, flops, reach))
