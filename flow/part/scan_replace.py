# ------------------------------------------------------------------------------
# scan_replace.py        Swap plain flops for their scan twins
# ------------------------------------------------------------------------------

import argparse
import os
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--scan-enable", default="scan_en")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.input)
block = db.getChip().getBlock()

# ASAP7 scan twins of the flops that synthesis may use. QN of the twin is the
# inverted D when SE is low, as on the plain flop, so the data path keeps its
# polarity and only the shift path inverts at every stage.
twins = {r"DFFHQNx1_ASAP7_75t_(\w+)": "SDFHx1_ASAP7_75t_{}",
         r"DFFLQNx1_ASAP7_75t_(\w+)": "SDFLx1_ASAP7_75t_{}"}

# ------------------------------------------------------------------------------
# Scan enable and a tie for the scan inputs
# ------------------------------------------------------------------------------
enable_port = block.findBTerm(arguments.scan_enable)
if enable_port is None:
    raise SystemExit("no port %s" % arguments.scan_enable)
enable_net = enable_port.getNet()
if enable_net is None:
    enable_net = odb.dbNet.create(block, arguments.scan_enable)
    enable_port.connect(enable_net)

# Every SI is tied low until the chains are stitched after global placement
tie_master = db.findMaster("TIELOx1_ASAP7_75t_%s" % os.environ.get("VT", "L").split()[0])
tie = odb.dbInst.create(block, tie_master, "scan_si_tie")
tie_net = odb.dbNet.create(block, "scan_si_tie_lo")
tie.findITerm("L").connect(tie_net)

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
swapped = {}
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    for pattern, twin in twins.items():
        match = re.fullmatch(pattern, name)
        if not match:
            continue
        master = db.findMaster(twin.format(match.group(1)))
        if master is None:
            raise SystemExit("no scan twin for %s" % name)
        # swapMaster refuses a master with more pins, so the flop is built
        # again under its own name with its nets
        flop_name = inst.getName()
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")}
        odb.dbInst.destroy(inst)
        flop = odb.dbInst.create(block, master, flop_name)
        for pin, net in nets.items():
            flop.findITerm(pin).connect(net)
        flop.findITerm("SE").connect(enable_net)
        flop.findITerm("SI").connect(tie_net)
        swapped[name] = swapped.get(name, 0) + 1

block.globalConnect(False, False)

left = sorted({inst.getMaster().getName() for inst in block.getInsts()
               if inst.getMaster().isSequential() and inst.findITerm("SI") is None
               and not inst.getMaster().getName().startswith("ICG") and not inst.getMaster().isBlock()})
for name, count in sorted(swapped.items()):
    print("%-24s %6d swapped" % (name, count))
if left:
    print("flops without a scan twin, left out of the chains: %s" % " ".join(left))

odb.write_db(db, arguments.output)
