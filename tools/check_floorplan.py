# ------------------------------------------------------------------------------
# check_floorplan.py     Partition floorplan and scan against their targets
# ------------------------------------------------------------------------------
# Run as: openroad -python -exit tools/check_floorplan.py DATABASE
# with the flow settings in the environment, as make exports them.

import argparse
import os
import re
import sys

import odb

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# The specification's outline, layers and scan, and the plan's floorplan.
UTILIZATION_PCT    = 48.0   # all instances and the hold allowance over the core
UTILIZATION_FLOOR  = 45.0   # below this the outline is oversized
ASPECT_RATIO       = 1.5
ASPECT_TOLERANCE   = 0.01
TOP_LAYER          = "M6"
BOTTOM_LAYER       = "M2"
PIN_LAYER          = "M5"
SUPPLY_PIN_LAYER   = "M6"
M6_RESERVED_SHARE  = 1.0 / 3.0
M6_SHARE_TOLERANCE = 0.02
BANK_MASTER        = "sram2p_128x64_bm"
BANKS_A_SIDE       = 2
SCAN_CHAINS        = 12
CHAIN_SPREAD       = 0.05   # longest and shortest chain within 5% of the mean

# West to east along the south edge. The weight word is split in halves
# around the pixel and sequencer groups.
PORT_GROUPS = [
    ("drain request", lambda base, bit, output, half: base.startswith("drn_") and not output),
    ("weights, low",  lambda base, bit, output, half: base.startswith("wgt_") and not (base == "wgt_data" and bit >= half)),
    ("pixels",        lambda base, bit, output, half: base.startswith("pix_")),
    ("sequencer",     lambda base, bit, output, half: base.startswith("seq_")),
    ("weights, high", lambda base, bit, output, half: base == "wgt_data" and bit >= half),
    ("drain data",    lambda base, bit, output, half: base.startswith("drn_") and output),
]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def um(value):
    return value / dbu


def split(name):
    match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", name)
    return match.group(1), int(match.group(2)) if match.group(2) else -1


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
def check_settings():
    settings = {}
    names = ("CORE_UTILIZATION", "CORE_ASPECT_RATIO", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PIN_LAYER",
             "SCAN_GROUPS", "MACRO_HALO", "MACRO_PIN_KEEPOUT", "M6_BAND_SHARE", "HOLD_ALLOWANCE_CELLS",
             "HOLD_BUFFER_CELL")
    for name in names:
        if check(name in os.environ, "flow setting %s is not set" % name):
            settings[name] = os.environ[name]
    if len(settings) < len(names):
        return None
    check(float(settings["CORE_UTILIZATION"]) == UTILIZATION_PCT,
          "CORE_UTILIZATION is %s, the target is %g" % (settings["CORE_UTILIZATION"], UTILIZATION_PCT))
    check(abs(float(settings["CORE_ASPECT_RATIO"]) - ASPECT_RATIO) < 1e-6,
          "CORE_ASPECT_RATIO is %s, the target is %g" % (settings["CORE_ASPECT_RATIO"], ASPECT_RATIO))
    check(settings["MAX_ROUTING_LAYER"] == TOP_LAYER,
          "MAX_ROUTING_LAYER is %s, the partition routes up to %s" % (settings["MAX_ROUTING_LAYER"], TOP_LAYER))
    check(settings["MIN_ROUTING_LAYER"] == BOTTOM_LAYER,
          "MIN_ROUTING_LAYER is %s, expected %s" % (settings["MIN_ROUTING_LAYER"], BOTTOM_LAYER))
    check(settings["PIN_LAYER"] == PIN_LAYER, "PIN_LAYER is %s, ports go on %s" % (settings["PIN_LAYER"], PIN_LAYER))
    chains = sum(len(range(int(bits.partition("-")[0]), int(bits.partition("-")[2] or bits.partition("-")[0]) + 1))
                 for bits in (item.split(":")[1] for item in settings["SCAN_GROUPS"].split()))
    check(chains == SCAN_CHAINS, "SCAN_GROUPS gives %d chains, the target is %d" % (chains, SCAN_CHAINS))
    check(abs(1.0 / float(settings["M6_BAND_SHARE"]) - M6_RESERVED_SHARE) < 1e-6,
          "M6_BAND_SHARE reserves 1/%s of M6, the target is a third" % settings["M6_BAND_SHARE"])
    return settings


# ------------------------------------------------------------------------------
# Outline and layers
# ------------------------------------------------------------------------------
def check_outline(settings):
    # The hold buffers come after the clock tree, so their allowance is added
    core = block.getCoreArea()
    core_area = um(core.dx()) * um(core.dy())
    instance_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                        for inst in block.getInsts())
    hold_area = 0.0
    if settings:
        hold_master = db.findMaster(settings["HOLD_BUFFER_CELL"])
        if check(hold_master is not None, "no hold buffer cell %s" % settings["HOLD_BUFFER_CELL"]):
            hold_area = int(settings["HOLD_ALLOWANCE_CELLS"]) * um(hold_master.getWidth()) * um(hold_master.getHeight())
    utilization = 100.0 * (instance_area + hold_area) / core_area
    aspect = core.dx() / core.dy()
    print("core %.3f x %.3f um, aspect %.3f, utilization %.2f%% placed, %.2f%% with the hold allowance" % (
        um(core.dx()), um(core.dy()), aspect, 100.0 * instance_area / core_area, utilization))
    check(UTILIZATION_FLOOR <= utilization <= UTILIZATION_PCT + 0.5,
          "utilization %.2f%% is outside %g to %g%%" % (utilization, UTILIZATION_FLOOR, UTILIZATION_PCT))
    check(abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE,
          "core aspect ratio %.3f is not %g" % (aspect, ASPECT_RATIO))

    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    check(block.getMaxRoutingLayer() == top,
          "the database routes up to level %d, not %s" % (block.getMaxRoutingLayer(), TOP_LAYER))
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    check(False, "net %s has wiring on %s" % (net.getName(), layer.getName()))
                    break


# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
def check_ports():
    die = block.getDieArea()
    centres = {}
    for port in block.getBTerms():
        name = port.getName()
        pins = port.getBPins()
        if not check(len(pins) >= 1, "port %s has no pin" % name):
            continue
        supply = port.getSigType() in ("POWER", "GROUND")
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if supply:
                    check(layer == SUPPLY_PIN_LAYER, "supply pin %s is on %s, not %s" % (name, layer, SUPPLY_PIN_LAYER))
                    continue
                check(layer == PIN_LAYER, "port %s is on %s, not %s" % (name, layer, PIN_LAYER))
                check(box.yMin() == die.yMin(), "port %s is not on the south edge" % name)
                centres[name] = (box.xMin() + box.xMax()) / 2
        if supply:
            check(port.getNet() is not None, "supply port %s has no net" % name)

    # Group order and the middle third for the pixel and sequencer groups
    half = (1 + max([split(name)[1] for name in centres if split(name)[0] == "wgt_data"] or [0])) // 2
    means = []
    width = die.dx()
    for label, member in PORT_GROUPS:
        xs = [centres[port.getName()] for port in block.getBTerms() if port.getName() in centres
              and member(*split(port.getName()), port.getIoType() == "OUTPUT", half)]
        if check(xs, "no %s ports" % label):
            means.append((label, sum(xs) / len(xs)))
    for (label_a, x_a), (label_b, x_b) in zip(means, means[1:]):
        check(x_a < x_b, "%s ports lie east of %s ports" % (label_a, label_b))
    for label, x in means:
        if label in ("pixels", "sequencer"):
            check(width / 3 <= x - die.xMin() <= 2 * width / 3, "%s ports are not in the middle third" % label)
    print("%d ports, group centres: %s" % (len(centres), ", ".join("%s %.1f" % (l, um(x)) for l, x in means)))


# ------------------------------------------------------------------------------
# Banks and keep-outs
# ------------------------------------------------------------------------------
def check_banks(settings):
    core = block.getCoreArea()
    m4_pitch = tech.findLayer("M4").getPitch()
    halo = int(round(float(settings["MACRO_HALO"]) * dbu)) if settings else 0
    keepout = int(round(float(settings["MACRO_PIN_KEEPOUT"]) * dbu)) if settings else 0
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == BANK_MASTER]
    check(len(banks) == 2 * BANKS_A_SIDE, "%d banks, expected %d" % (len(banks), 2 * BANKS_A_SIDE))
    sides = {"west": 0, "east": 0}
    for bank in banks:
        name = bank.getName()
        box = bank.getBBox()
        check(bank.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), "bank %s is not fixed" % name)
        check(bank.getOrient() in ("R0", "MY"), "bank %s is %s, not upright" % (name, bank.getOrient()))
        if abs(box.xMin() - core.xMin()) <= m4_pitch:
            side = "west"
        elif abs(box.xMax() - core.xMax()) <= m4_pitch:
            side = "east"
        else:
            check(False, "bank %s is against neither side wall of the core" % name)
            continue
        sides[side] += 1

        # Pin edge towards the centre: the signal pins' mean x after placement
        pin_x = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 for iterm in bank.getITerms()
                 if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
        centre = (box.xMin() + box.xMax()) / 2
        facing = "east" if sum(pin_x) / len(pin_x) > centre else "west"
        check(facing == ("east" if side == "west" else "west"),
              "bank %s on the %s wall faces its pins %s" % (name, side, facing))

        # Keep-out: a hard blockage covering the halo and the pin-side keep-out
        need = odb.Rect(box.xMin() - (halo if side == "west" else keepout), max(box.yMin() - halo, core.yMin()),
                        box.xMax() + (keepout if side == "west" else halo), min(box.yMax() + halo, core.yMax()))
        need = odb.Rect(max(need.xMin(), core.xMin()), need.yMin(), min(need.xMax(), core.xMax()), need.yMax())
        covered = any(not blockage.isSoft() and blockage.getBBox().xMin() <= need.xMin()
                      and blockage.getBBox().xMax() >= need.xMax() and blockage.getBBox().yMin() <= need.yMin()
                      and blockage.getBBox().yMax() >= need.yMax() for blockage in block.getBlockages())
        check(covered, "bank %s has no hard keep-out of %.1f um (pin side %.1f um)" % (name, um(halo), um(keepout)))
        intruders = [inst.getName() for inst in block.getInsts()
                     if not inst.getMaster().isBlock() and inst.isPlaced()
                     and overlaps(inst.getBBox(), need)]
        check(not intruders, "%d cells in the keep-out of %s, e.g. %s" % (len(intruders), name, intruders[:3]))
    check(sides["west"] == BANKS_A_SIDE and sides["east"] == BANKS_A_SIDE,
          "banks per side: west %d, east %d" % (sides["west"], sides["east"]))
    print("banks: %s" % ", ".join("%s %s (%.3f, %.3f)" % (bank.getName(), bank.getOrient(),
                                                          um(bank.getBBox().xMin()), um(bank.getBBox().yMin()))
                                  for bank in banks))


# ------------------------------------------------------------------------------
# Reserved M6 bands
# ------------------------------------------------------------------------------
def check_bands():
    die = block.getDieArea()
    m6 = tech.findLayer("M6")
    bands = sorted((obstruction.getBBox() for obstruction in block.getObstructions()
                    if obstruction.getBBox().getTechLayer().getName() == "M6"), key=lambda box: box.yMin())
    if not check(bands, "no reserved M6 bands"):
        return
    for box in bands:
        check(box.xMin() <= die.xMin() and box.xMax() >= die.xMax(), "an M6 band does not cross the whole die")
    pitches = {b.yMin() - a.yMin() for a, b in zip(bands, bands[1:])}
    check(len(pitches) <= 1, "M6 bands are not evenly spaced: %s um" % sorted(um(p) for p in pitches))

    grid = block.findTrackGrid(m6)
    tracks = grid.getGridY()
    reserved = sum(1 for y in tracks if any(box.yMin() <= y <= box.yMax() for box in bands))
    share = reserved / len(tracks)
    check(abs(share - M6_RESERVED_SHARE) <= M6_SHARE_TOLERANCE,
          "M6 bands hold %.1f%% of the tracks, the target is a third" % (100 * share))
    print("M6 bands: %d, %d of %d tracks (%.1f%%)" % (len(bands), reserved, len(tracks), 100 * share))

    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "M6":
                    continue
                if any(overlaps(box, band) for band in bands):
                    check(False, "%s M6 strap at y = %.3f um lies in a reserved band" % (net.getName(), um(box.yMin())))


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [port.getName() for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None:
            return None
        gate = source.getInst()
        step = gate.findITerm("CLK") if gate.findITerm("GCLK") is not None else single_input(gate)
        net = step.getNet() if step is not None else None
    return None


def first_stage(inst):
    net = inst.findITerm("D").getNet()
    for _ in range(16):
        source = driver(net) if net is not None else None
        if source is None:
            return False
        upstream = source.getInst()
        if upstream.getMaster().isSequential():
            return upstream.findITerm("CLK") is not None and clock_of(upstream) != clock_of(inst)
        step = single_input(upstream)
        if step is None:
            return False
        net = step.getNet()
    return False


def scan_loads(net):
    # The scan inputs and output ports that a net reaches through buffers
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SI":
            found.append(iterm.getInst())
        elif single_input(iterm.getInst()) is not None and not iterm.getInst().getMaster().isSequential():
            output = [t for t in iterm.getInst().getITerms() if t.isOutputSignal()]
            if output and output[0].getNet() is not None:
                found.extend(scan_loads(output[0].getNet()))
    found.extend(port.getName() for port in net.getBTerms() if port.getIoType() == "OUTPUT")
    return found


def check_scan():
    flops = [inst for inst in block.getInsts() if inst.findITerm("SI") is not None and inst.findITerm("SE") is not None]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().isSequential()
             and inst.findITerm("SI") is None and inst.findITerm("GCLK") is None and not inst.getMaster().isBlock()]
    check(not plain, "%d flops are not scan flops, e.g. %s" % (len(plain), plain[:3]))
    seen = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm("scan_in[%d]" % chain)
        if not check(port is not None and port.getNet() is not None, "scan_in[%d] drives nothing" % chain):
            continue
        loads = scan_loads(port.getNet())
        members = []
        while True:
            flops_here = [load for load in loads if not isinstance(load, str)]
            ports_here = [load for load in loads if isinstance(load, str) and load.startswith("scan_out")]
            if len(flops_here) == 1 and flops_here[0].getName() not in seen:
                flop = flops_here[0]
                seen.add(flop.getName())
                members.append(flop)
                net = flop.findITerm("QN").getNet()
                if not check(net is not None, "chain %d breaks at %s" % (chain, flop.getName())):
                    break
                loads = scan_loads(net)
                continue
            check(not flops_here and ports_here == ["scan_out[%d]" % chain],
                  "chain %d does not end on scan_out[%d] (after %d flops: %s)" % (
                      chain, chain, len(members), [getattr(l, "getName", lambda: l)() for l in loads][:3]))
            break
        lengths.append(len(members))
        if members:
            check(not first_stage(members[-1]), "chain %d ends on a synchronizer first stage %s" % (
                chain, members[-1].getName()))
    check(len(seen) == len(flops), "%d of %d scan flops are on no chain" % (len(flops) - len(seen), len(flops)))
    if lengths and min(lengths) > 0:
        mean = sum(lengths) / len(lengths)
        check(max(lengths) <= mean * (1 + CHAIN_SPREAD) and min(lengths) >= mean * (1 - CHAIN_SPREAD),
              "chain lengths %d to %d are not balanced" % (min(lengths), max(lengths)))
        print("scan: %d chains of %d to %d flops" % (len(lengths), min(lengths), max(lengths)))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Check a placed partition against its floorplan and scan targets.")
parser.add_argument("database")
arguments = parser.parse_args()

if not os.path.isfile(arguments.database):
    print("FAIL: no database %s" % arguments.database)
    print("check_floorplan: FAIL")
    sys.exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()

settings = check_settings()
check_outline(settings)
check_ports()
check_banks(settings)
check_bands()
check_scan()

for message in failures:
    print("FAIL: %s" % message)
print("check_floorplan: %s (%d failures)" % ("FAIL" if failures else "PASS", len(failures)))
sys.exit(1 if failures else 0)
