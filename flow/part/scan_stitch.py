# ------------------------------------------------------------------------------
# scan_stitch.py         Scan chains stitched by placed location
# ------------------------------------------------------------------------------

import argparse
import os
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--chains", default=os.environ.get("SCAN_GROUPS", ""),
                    help="clock port and scan port bits, e.g. 'clk:0-11 hclk:12'")
parser.add_argument("--report", default=None)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.input)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

groups = []
for item in arguments.chains.split():
    clock, bits = item.split(":")
    first, _, last = bits.partition("-")
    groups.append((clock, list(range(int(first), int(last or first) + 1))))
if not groups:
    raise SystemExit("no scan chains given (SCAN_GROUPS)")

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through(inst):
    # The input that passes an edge through a clock gate, buffer or inverter
    if inst.findITerm("GCLK") is not None:
        return inst.findITerm("CLK")
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [port for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        source = driver(net)
        step = through(source.getInst()) if source is not None else None
        if step is None:
            return None
        net = step.getNet()
    return None


def is_flop(inst):
    return inst.findITerm("SI") is not None and inst.findITerm("SE") is not None


flops = [inst for inst in block.getInsts() if is_flop(inst)]
domain = {inst.getName(): clock_root(inst.findITerm("CLK")) for inst in flops}


def data_source_domain(inst):
    # Clock of the flop that feeds D through buffers and inverters, if any
    net = inst.findITerm("D").getNet()
    for _ in range(16):
        source = driver(net) if net is not None else None
        if source is None:
            return None
        upstream = source.getInst()
        if upstream.getMaster().isSequential():
            clock = upstream.findITerm("CLK")
            return clock_root(clock) if clock is not None else None
        inputs = [iterm for iterm in upstream.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def first_stage(inst):
    # A synchronizer's first stage samples a flop of another clock
    source = data_source_domain(inst)
    return source is not None and source != domain[inst.getName()]


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Each domain's flops are cut by x into strips of equal count, one a chain,
# numbered from west to east like the scan ports. A chain runs north through
# the west half of its strip and back south through the east half, so both
# its ends lie near the ports on the south edge.
chains = []
for clock, bits in groups:
    members = sorted((inst for inst in flops if domain[inst.getName()] == clock), key=lambda inst: centre(inst))
    if len(members) < len(bits):
        raise SystemExit("%d flops on %s for %d chains" % (len(members), clock, len(bits)))
    for index, bit in enumerate(bits):
        strip = members[index * len(members) // len(bits):(index + 1) * len(members) // len(bits)]
        half = len(strip) // 2
        order = sorted(strip[:half], key=lambda inst: centre(inst)[1]) + \
            sorted(strip[half:], key=lambda inst: -centre(inst)[1])
        if first_stage(order[-1]):
            for position in range(len(order) - 2, -1, -1):
                if not first_stage(order[position]):
                    order[position], order[-1] = order[-1], order[position]
                    break
            else:
                raise SystemExit("chain %d holds only synchronizer first stages" % bit)
        chains.append((clock, bit, order))

stray = sorted({domain[inst.getName()] for inst in flops} - {clock for clock, _ in groups}, key=str)
if stray:
    raise SystemExit("scan flops on clocks without chains: %s" % " ".join(map(str, stray)))

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
def output_net(inst):
    iterm = inst.findITerm("QN")
    if iterm.getNet() is None:
        net = odb.dbNet.create(block, "scan_%s" % re.sub(r"\W", "_", inst.getName()))
        iterm.connect(net)
    return iterm.getNet()


def find_port(name):
    port = block.findBTerm(name)
    if port is None:
        raise SystemExit("no port %s" % name)
    return port


def reconnect(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


lines = []
old_outputs = []
for clock, bit, order in chains:
    scan_in = find_port("scan_in[%d]" % bit)
    if scan_in.getNet() is None:
        scan_in.connect(odb.dbNet.create(block, "scan_in[%d]" % bit))
    reconnect(order[0].findITerm("SI"), scan_in.getNet())
    for previous, current in zip(order, order[1:]):
        reconnect(current.findITerm("SI"), output_net(previous))
    scan_out = find_port("scan_out[%d]" % bit)
    if scan_out.getNet() is not None:
        old_outputs.append(scan_out.getNet())
    scan_out.disconnect()
    scan_out.connect(output_net(order[-1]))

    length = sum(abs(centre(a)[0] - centre(b)[0]) + abs(centre(a)[1] - centre(b)[1])
                 for a, b in zip(order, order[1:])) / dbu
    lines.append("%-6s %3d %6d %10.1f   %s ... %s" % (clock, bit, len(order), length,
                                                       order[0].getName(), order[-1].getName()))

# The RTL ties scan_out low, through a buffer per port, and the scan swap tied
# every SI low. Whatever drove those nets before is removed cell by cell, back
# to the tie, once nothing else reads it, so no net keeps a port's name and no
# dead cell is left to drive it.
def remove_unread(start, removed):
    pending = [(start.getId(), start)]
    while pending:
        net_id, net = pending.pop()
        if net_id in removed:
            continue
        if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        source = driver(net)
        if source is not None:
            inst = source.getInst()
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            if inst.getMaster().isSequential() or inst.getMaster().isBlock() or len(outputs) != 1:
                continue
            inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
            odb.dbInst.destroy(inst)
            pending.extend((input_net.getId(), input_net) for input_net in inputs)
        removed.add(net_id)
        odb.dbNet.destroy(net)


tie = block.findInst("scan_si_tie")
if tie is not None and tie.findITerm("L").getNet() is not None:
    old_outputs.append(tie.findITerm("L").getNet())
removed = set()
for net in {net.getId(): net for net in old_outputs}.values():
    remove_unread(net, removed)
if block.findInst("scan_si_tie") is not None:
    raise SystemExit("scan_si_tie still drives a scan input")

header = "%-6s %3s %6s %10s   %s" % ("clock", "bit", "flops", "wire um", "first ... last")
print(header)
print("\n".join(lines))
if arguments.report:
    with open(arguments.report, "w") as report:
        report.write(header + "\n" + "\n".join(lines) + "\n")
        for clock, bit, order in chains:
            report.write("\nchain %d (%s)\n" % (bit, clock))
            report.write("\n".join(inst.getName() for inst in order) + "\n")

odb.write_db(db, arguments.output)
