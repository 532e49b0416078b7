# ------------------------------------------------------------------------------
# hold_trace.py          Hold buffers of a database, by what they end on
# ------------------------------------------------------------------------------
# Run as: openroad -python -exit tools/hold_trace.py [options] DATABASE
#
# Every hold buffer (an instance named holdN, as repair_timing names them) is
# traced forward through buffers, inverters and other hold buffers to the
# pins it reaches, and back through the same cells to the driver of its
# chain. It is then counted in one class:
#
#   scan input only       every end is a scan flop's SI pin
#   port input register   every end is a register's data pin, and the chain
#                         starts at an input port
#   register data         every end is a register's data pin (D, or SI with D)
#   SRAM input            every end is an input of a memory macro
#   partition input       every end is an input of a hardened partition (top)
#   scan input and logic  scan inputs and logic gates only: a buffer on a flop's
#                         output net that leads to the next scan input and to
#                         functional logic
#   mixed or logic        ends of more than one kind, or a logic gate, an
#                         output port or a clock pin
#
# The table goes to standard output and, with --csv, one row a buffer to a
# file. The script fails when the database cannot be read or holds no cell
# at all; a database without hold buffers gives a table of zeros.

import argparse
import collections
import os
import re
import sys

import odb

HOLD_NAME = re.compile(r"^hold\d+$")
PASS_MASTERS = re.compile(r"^(BUF|INV|HB)")
MEMORY_MASTERS = re.compile(r"^(fakeram|sram)")
PARTITION_MASTER = "galeras_part"
CLASSES = ("scan input only", "port input register", "register data", "SRAM input", "partition input",
           "scan input and logic", "mixed or logic")


def is_hold(inst):
    return bool(HOLD_NAME.match(inst.getName()))


def passes(inst):
    # Single-input buffers, inverters and delay cells, and hold buffers
    return is_hold(inst) or bool(PASS_MASTERS.match(inst.getMaster().getName()))


def signal_iterms(inst, io):
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getIoType() == io:
            yield iterm


def output_net(inst):
    for iterm in signal_iterms(inst, "OUTPUT"):
        if iterm.getNet() is not None:
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in signal_iterms(inst, "INPUT"):
        if iterm.getNet() is not None:
            return iterm.getNet()
    return None


def end_kind(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        if master.getName() == PARTITION_MASTER:
            return "partition"
        if MEMORY_MASTERS.match(master.getName()):
            return "sram"
        return "logic"
    if master.isSequential():
        if pin == "SI":
            return "scan"
        if pin in ("D",):
            return "data"
        return "other register pin"
    return "logic"


def ends(inst, seen=None):
    """The pins that a pass-through cell reaches: (kind, name) pairs."""
    found = set()
    stack = [inst]
    seen = seen if seen is not None else set()
    while stack:
        cell = stack.pop()
        if cell.getId() in seen:
            continue
        seen.add(cell.getId())
        net = output_net(cell)
        if net is None:
            found.add(("logic", "%s (no output net)" % cell.getName()))
            continue
        for bterm in net.getBTerms():
            found.add(("output port", bterm.getName()))
        for iterm in net.getITerms():
            if iterm.isOutputSignal() or iterm.getInst() == cell:
                continue
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            sink = iterm.getInst()
            if not sink.getMaster().isBlock() and passes(sink):
                stack.append(sink)
            else:
                found.add((end_kind(iterm), "%s/%s" % (sink.getName(), iterm.getMTerm().getName())))
    return found


def source(inst):
    """The driver of a pass-through chain: ('port', name), ('cell', name) or
    ('none', '')."""
    cell = inst
    for _ in range(10000):
        net = input_net(cell)
        if net is None:
            return ("none", "")
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
        if bterms:
            return ("port", bterms[0].getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return ("none", net.getName())
        driver = drivers[0].getInst()
        if driver.getMaster().isBlock() or not passes(driver):
            return ("cell", "%s/%s" % (driver.getName(), drivers[0].getMTerm().getName()))
        cell = driver
    return ("none", "loop")


def classify(found, start):
    kinds = {kind for kind, _ in found}
    if kinds == {"scan"}:
        return "scan input only"
    if kinds <= {"data", "scan"} and "data" in kinds:
        return "port input register" if start[0] == "port" else "register data"
    if kinds == {"sram"}:
        return "SRAM input"
    if kinds == {"partition"}:
        return "partition input"
    if kinds == {"scan", "logic"}:
        return "scan input and logic"
    return "mixed or logic"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by what they end on")
    parser.add_argument("--label", default="", help="name of the level in the table")
    parser.add_argument("--csv", help="one row a hold buffer")
    parser.add_argument("database")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        sys.exit("hold_trace: no database %s" % args.database)
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.database)
    except Exception as error:  # odb raises plain exceptions
        sys.exit("hold_trace: cannot read %s: %s" % (args.database, error))
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None or not len(block.getInsts()):
        sys.exit("hold_trace: %s holds no cells" % args.database)

    counts = collections.Counter()
    rows = []
    for inst in block.getInsts():
        if not is_hold(inst):
            continue
        found = ends(inst)
        start = source(inst)
        kind = classify(found, start)
        counts[kind] += 1
        rows.append((inst.getName(), inst.getMaster().getName(), kind, "%s:%s" % start,
                     " ".join(sorted("%s:%s" % pair for pair in found))))

    total = sum(counts.values())
    label = args.label or args.database
    print("Hold buffers of %s (%s)" % (label, args.database))
    for kind in CLASSES:
        print("  %-22s %6d" % (kind, counts[kind]))
    print("  %-22s %6d" % ("total", total))
    print("hold_trace: %s %s total=%d" % (label, " ".join("%s=%d" % (kind.replace(" ", "_"), counts[kind])
                                                        for kind in CLASSES), total))
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("buffer,master,class,source,ends\n")
            for row in rows:
                handle.write(",".join('"%s"' % field for field in row) + "\n")


main()
