# ------------------------------------------------------------------------------
# check_targets.py       Targets that the sign-off command does not judge
# ------------------------------------------------------------------------------
# Run as: openroad -python -exit tools/check_targets.py [options]

import argparse
import json
import os
import re
import sys

import odb

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# The outline counts about 2,900 hold buffers a partition, which come only
# after the clock tree, so their area is added to the floorplan's. Rounding the
# core up to whole row groups can lower the figure by up to 2 points.
UTILIZATION_RANGE   = (46.0, 48.5)
HOLD_CELLS          = 2900
HOLD_BUFFER         = "BUFx2_ASAP7_75t_L"
ASPECT_RATIO        = 1.5
ASPECT_TOLERANCE    = 0.01     # relative, for rounding to rows and sites
CHANNEL_MAX_UM      = 12.0
SLVT_MAX_PCT        = 35.0
IR_DROP_MAX_PCT     = 3.0
CORE_PERIOD_PS      = 943.0

# Skew is held to 5% of the core period, the allowance that sign-off gives
# port registers on ASAP7. Insertion is held to 300 ps, because the 5% early
# and late derates cost about a tenth of the unshared clock latency on every
# path, and 30 ps is the size of the setup margin.
SKEW_MAX_PS         = 0.05 * CORE_PERIOD_PS
INSERTION_MAX_PS    = 300.0

# Hold buffers: at most half of release 1.0's at each level (2,899 in a
# partition, 5,651 in the top). A hold buffer is an instance named holdN, as
# repair_timing names them in every repair and ECO stage of the flow.
HOLD_BUFFERS_MAX    = {"galeras_part": 1450, "galeras": 2825}
HOLD_NAME           = re.compile(r"^hold\d+$")

CLOCKS           = {"galeras_part": ("clk",), "galeras": ("clk", "hclk")}
ROTATED          = {"R90", "R270", "MXR90", "MYR90"}
PHYSICAL_TYPES   = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES   = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BANK_MASTER      = "sram2p_128x64_bm"
PARTITION_MASTER = "galeras_part"
NORTH_PORTS      = re.compile(r"^(ld_|st_)")

results = []


def report(passed, target, figure):
    results.append(passed)
    print("%-4s  %-42s %s" % ("PASS" if passed else "FAIL", target, figure))


def not_measured(target, reason):
    report(False, target, "not measured: %s" % reason)


def load(path):
    if not os.path.isfile(path):
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_signal(term):
    return term.getSigType() not in ("POWER", "GROUND")


def logic_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName()):
            continue
        yield inst


def pin_centre(inst):
    # Mean centre of the signal pins of a placed macro
    boxes = [iterm.getBBox() for iterm in inst.getITerms() if is_signal(iterm.getMTerm())]
    boxes = [box for box in boxes if box.dx() > 0 or box.dy() > 0]
    if not boxes:
        return None
    return (sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes),
            sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes))


def facing(inst):
    # Side of the macro on which its pins lie: north, south, east or west
    centre = pin_centre(inst)
    if centre is None:
        return None
    box = inst.getBBox()
    dx = centre[0] - (box.xMin() + box.xMax()) / 2
    dy = centre[1] - (box.yMin() + box.yMax()) / 2
    if abs(dx) >= abs(dy):
        return "east" if dx > 0 else "west"
    return "north" if dy > 0 else "south"


# ------------------------------------------------------------------------------
# Partition outline
# ------------------------------------------------------------------------------
def check_outline(floorplan, part):
    target = "partition utilization at start"
    if floorplan is None:
        not_measured(target, "no floorplan database")
    else:
        core = floorplan.getCoreArea()
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts())
        buffer = floorplan.getDataBase().findMaster(HOLD_BUFFER)
        if buffer is None:
            not_measured(target, "no %s in the floorplan database" % HOLD_BUFFER)
        else:
            hold = HOLD_CELLS * buffer.getWidth() * buffer.getHeight()
            utilization = 100.0 * (area + hold) / (core.dx() * core.dy())
            low, high = UTILIZATION_RANGE
            report(low <= utilization <= high, target, "%.2f%% of the core, %.2f%% instances and %.2f%% hold allowance "
                   "(%g to %g%%)" % (utilization, 100.0 * area / (core.dx() * core.dy()),
                                     100.0 * hold / (core.dx() * core.dy()), low, high))

    target = "partition aspect ratio"
    if part is None:
        not_measured(target, "no partition database")
        return
    die = part.getDieArea()
    aspect = die.dx() / die.dy()
    report(abs(aspect / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE, target,
           "%.3f (%.2f x %.2f um die, target %.1f:1 within %g%%)" % (
               aspect, um(part, die.dx()), um(part, die.dy()), ASPECT_RATIO, 100 * ASPECT_TOLERANCE))


# ------------------------------------------------------------------------------
# Top floorplan
# ------------------------------------------------------------------------------
def check_channels(top):
    target = "channels between partitions"
    if top is None:
        not_measured(target, "no top database")
        return
    parts = [inst for inst in top.getInsts() if inst.getMaster().getName() == PARTITION_MASTER]
    if len(parts) != 4:
        not_measured(target, "%d partitions in the top, expected 4" % len(parts))
        return
    widths = []
    for west in parts:
        for east in parts:
            a, b = west.getBBox(), east.getBBox()
            beside = a.yMin() < b.yMax() and b.yMin() < a.yMax() and a.xMax() <= b.xMin()
            if beside:
                widths.append((um(top, b.xMin() - a.xMax()), west.getName(), east.getName()))
    if len(widths) != 2:
        not_measured(target, "%d west-east pairs of partitions, expected 2" % len(widths))
        return
    worst = max(widths)
    report(worst[0] <= CHANNEL_MAX_UM, target, "%s (at most %g um)" % (
        ", ".join("%s-%s %.2f um" % (w, e, width) for width, w, e in sorted(widths, key=lambda item: item[1])),
        CHANNEL_MAX_UM))


def check_slvt(blocks):
    for level, block in blocks:
        target = "SLVT share, %s" % level
        if block is None:
            not_measured(target, "no database")
            continue
        cells = list(logic_cells(block))
        slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
        if not cells:
            not_measured(target, "no cells")
            continue
        share = 100.0 * slvt / len(cells)
        report(share <= SLVT_MAX_PCT, target, "%.1f%% (%d of %d cells, at most %g%%)" % (
            share, slvt, len(cells), SLVT_MAX_PCT))


def check_macros(part, top):
    target = "macro orientation, galeras_part"
    if part is None:
        not_measured(target, "no partition database")
    else:
        banks = [inst for inst in part.getInsts() if inst.getMaster().getName() == BANK_MASTER]
        die = part.getDieArea()
        faults = []
        for bank in banks:
            box = bank.getBBox()
            towards = "east" if (box.xMin() + box.xMax()) / 2 < (die.xMin() + die.xMax()) / 2 else "west"
            side = facing(bank)
            if bank.getOrient() in ROTATED:
                faults.append("%s is %s" % (bank.getName(), bank.getOrient()))
            if side != towards:
                faults.append("%s faces %s, not %s" % (bank.getName(), side, towards))
        if len(banks) != 4:
            faults.append("%d banks, expected 4" % len(banks))
        report(not faults, target, "; ".join(faults) if faults else "%d banks upright, pins towards the centre (%s)" % (
            len(banks), ", ".join(bank.getOrient() for bank in banks)))

    target = "macro orientation, galeras"
    if top is None:
        not_measured(target, "no top database")
        return
    macros = [inst for inst in top.getInsts() if inst.getMaster().isBlock()]
    die = top.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    faults = ["%s is %s" % (inst.getName(), inst.getOrient()) for inst in macros if inst.getOrient() in ROTATED]
    parts = [inst for inst in macros if inst.getMaster().getName() == PARTITION_MASTER]
    for inst in parts:
        box = inst.getBBox()
        towards = "south" if (box.yMin() + box.yMax()) / 2 > middle else "north"
        side = facing(inst)
        if side != towards:
            faults.append("%s faces %s, not the spine (%s)" % (inst.getName(), side, towards))
    report(not faults, target, "; ".join(faults) if faults else
           "%d macros upright, partitions %s with their ports towards the spine" % (
               len(macros), ", ".join("%s %s" % (inst.getName(), inst.getOrient()) for inst in parts)))


def port_side(block, port):
    die = block.getDieArea()
    sides = set()
    for pin in port.getBPins():
        for box in pin.getBoxes():
            if box.yMin() <= die.yMin():
                sides.add("south")
            elif box.yMax() >= die.yMax():
                sides.add("north")
            elif box.xMin() <= die.xMin():
                sides.add("west")
            elif box.xMax() >= die.xMax():
                sides.add("east")
            else:
                sides.add("inside")
    return "/".join(sorted(sides)) if sides else "unplaced"


def check_pins(part, top):
    for level, block in (("galeras_part", part), ("galeras", top)):
        target = "pin sides, %s" % level
        if block is None:
            not_measured(target, "no database")
            continue
        faults = []
        count = 0
        for port in block.getBTerms():
            if not is_signal(port):
                continue
            count += 1
            wanted = "north" if level == "galeras" and NORTH_PORTS.match(port.getName()) else "south"
            side = port_side(block, port)
            if side != wanted:
                faults.append("%s %s" % (port.getName(), side))
        rule = "ld_ and st_ north, the rest south" if level == "galeras" else "all south"
        report(not faults, target, ("%d ports off their edge: %s" % (len(faults), ", ".join(faults[:6])))
               if faults else "%d signal ports, %s" % (count, rule))


# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------
def check_hold_buffers(blocks):
    for level, block in blocks:
        target = "hold buffers, %s" % level
        if block is None:
            not_measured(target, "no database")
            continue
        count = sum(1 for inst in block.getInsts() if HOLD_NAME.match(inst.getName()))
        report(count <= HOLD_BUFFERS_MAX[level], target, "%d instances named holdN (at most %d)" % (
            count, HOLD_BUFFERS_MAX[level]))


# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
def read_clock_report(path, default_clock):
    # The register-pin figures that the flow writes ahead of OpenSTA's own
    # reports: "clock_skew_ps [CLOCK] VALUE" and "clock_insertion_ps [CLOCK]
    # VALUE", the clock left out where the level has one. OpenSTA's latency
    # and skew reports that follow count clock-gate, SRAM and partition pins
    # too, so they are not read.
    clocks = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0] not in ("clock_skew_ps", "clock_insertion_ps"):
                continue
            if len(words) == 2:
                clock, value = default_clock, words[1]
            elif len(words) == 3:
                clock, value = words[1], words[2]
            else:
                raise ValueError("unparsed line: %s" % line.strip())
            key = "skew" if words[0] == "clock_skew_ps" else "insertion"
            clocks.setdefault(clock, {})[key] = float(value)
    return clocks


def check_clocks(levels):
    for level, path in levels:
        target = "clock skew and insertion, %s" % level
        if not os.path.isfile(path):
            not_measured(target, "no clock tree report %s" % path)
            continue
        try:
            clocks = read_clock_report(path, CLOCKS[level][0])
        except ValueError as error:
            not_measured(target, "unreadable %s (%s)" % (path, error))
            continue
        for name in CLOCKS[level]:
            figures = clocks.get(name, {})
            if "insertion" not in figures or "skew" not in figures:
                not_measured("%s, %s" % (target, name), "%s lacks the insertion or skew of %s" % (path, name))
                continue
            report(figures["skew"] <= SKEW_MAX_PS and figures["insertion"] <= INSERTION_MAX_PS,
                   "%s, %s" % (target, name),
                   "register skew %.1f ps (at most %.1f), insertion %.1f ps (at most %g)" % (
                       figures["skew"], SKEW_MAX_PS, figures["insertion"], INSERTION_MAX_PS))


# ------------------------------------------------------------------------------
# Static IR drop of both levels
# ------------------------------------------------------------------------------
def level_drop(path):
    if not os.path.isfile(path):
        return None, "no sign-off report %s" % path
    try:
        with open(path) as text:
            figures = json.load(text).get("figures", {})
    except (OSError, ValueError) as error:
        return None, "unreadable %s (%s)" % (path, error)
    drops = [value for key, value in figures.items()
             if key.startswith("ir_drop_pct") and isinstance(value, (int, float))]
    if not drops:
        return None, "no ir_drop_pct in %s" % path
    return max(drops), None


def check_ir(reports):
    target = "static IR drop, both levels"
    drops = []
    for level, path in reports:
        drop, reason = level_drop(path)
        if drop is None:
            not_measured(target, reason)
            return
        drops.append((level, drop))
    total = sum(drop for _, drop in drops)
    report(total <= IR_DROP_MAX_PCT, target, "%.2f%% (%s, at most %g%%)" % (
        total, " + ".join("%s %.2f%%" % (level, drop) for level, drop in drops), IR_DROP_MAX_PCT))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Check the targets that signoff does not judge")
parser.add_argument("--stage", default="final", help="database stage of both levels (default final)")
parser.add_argument("--part-database", help="default build/galeras_part/STAGE.odb")
parser.add_argument("--top-database", help="default build/galeras/STAGE.odb")
parser.add_argument("--floorplan-database", default="build/galeras_part/2_floorplan.odb")
parser.add_argument("--part-clock-report", default="build/galeras_part/reports/clock_tree.txt")
parser.add_argument("--top-clock-report", default="build/galeras/reports/clock_tree.txt")
parser.add_argument("--part-signoff", default="build/signoff/galeras_part/report.json")
parser.add_argument("--top-signoff", default="build/signoff/galeras/report.json")
arguments = parser.parse_args()

part_path = arguments.part_database or "build/galeras_part/%s.odb" % arguments.stage
top_path = arguments.top_database or "build/galeras/%s.odb" % arguments.stage
part = load(part_path)
top = load(top_path)
floorplan = load(arguments.floorplan_database)
print("databases: %s%s, %s%s, floorplan %s%s" % (
    part_path, "" if part else " (missing)", top_path, "" if top else " (missing)",
    arguments.floorplan_database, "" if floorplan else " (missing)"))

check_outline(floorplan, part)
check_channels(top)
check_slvt((("galeras_part", part), ("galeras", top)))
check_macros(part, top)
check_pins(part, top)
check_hold_buffers((("galeras_part", part), ("galeras", top)))
check_clocks((("galeras_part", arguments.part_clock_report), ("galeras", arguments.top_clock_report)))
check_ir((("galeras_part", arguments.part_signoff), ("galeras", arguments.top_signoff)))

failed = results.count(False)
print("check_targets: %s, %d of %d targets failed" % ("FAIL" if failed else "PASS", failed, len(results)))
sys.exit(1 if failed else 0)
