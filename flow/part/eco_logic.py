# ------------------------------------------------------------------------------
# eco_logic.py           First-update flag gates on the routed partition
# ------------------------------------------------------------------------------

import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--nets", required=True, help="file for the names of the nets that the edit touches")
parser.add_argument("--cells", required=True, help="file for the names of the new cells")
parser.add_argument("--report", required=True)
parser.add_argument("--vt", default="L")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.input)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

BANKS = 4
SELECTS = 4

touched = set()
added = []


# ------------------------------------------------------------------------------
# Lookups by name
# ------------------------------------------------------------------------------
# Instance and net names are stored as written by the netlist reader, with
# the brackets of generate blocks and buses escaped.
def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def instance(name):
    inst = block.findInst(escape(name))
    if inst is None:
        raise SystemExit("no instance %s" % name)
    return inst


def net(name):
    # Port nets keep the bus name as it stands
    found = block.findNet(name) or block.findNet(escape(name))
    if found is None:
        raise SystemExit("no net %s" % name)
    return found


def pin_net(inst, pin):
    found = inst.findITerm(pin).getNet()
    if found is None:
        raise SystemExit("%s/%s is not connected" % (inst.getName(), pin))
    return found


def master(name):
    found = db.findMaster("%s_ASAP7_75t_%s" % (name, arguments.vt))
    if found is None:
        raise SystemExit("no cell %s" % name)
    return found


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
def new_net(name):
    if block.findNet(escape(name)) is not None:
        raise SystemExit("net %s exists already" % name)
    created = odb.dbNet.create(block, escape(name))
    touched.add(created.getName())
    return created


def connect(iterm, target):
    if iterm.getNet() is not None:
        touched.add(iterm.getNet().getName())
        iterm.disconnect()
    iterm.connect(target)
    touched.add(target.getName())


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def port_centre(port):
    box = port.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def place_among(inst, points):
    # Started at the mean of the cells and ports it connects to. The placement
    # stage then moves it into the nearest fill gap.
    x = sum(point[0] for point in points) // len(points)
    y = sum(point[1] for point in points) // len(points)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def gate(cell, name, inputs, output):
    if block.findInst(escape(name)) is not None:
        raise SystemExit("instance %s exists already" % name)
    inst = odb.dbInst.create(block, master(cell), escape(name))
    for pin, source in zip("ABC", inputs):
        connect(inst.findITerm(pin), source)
    connect(inst.findITerm("Y"), output)
    points = [centre(iterm.getInst()) for source in inputs + [output] for iterm in source.getITerms()
              if iterm.getInst() != inst and not iterm.getInst().getMaster().isBlock()]
    points += [port_centre(port) for source in inputs + [output] for port in source.getBTerms()]
    place_among(inst, points)
    added.append(inst)
    return inst


def flop(name, beside, data):
    # The new register shares the clock leaf and scan enable of the register
    # beside it and goes into its scan chain just ahead of it.
    if block.findInst(escape(name)) is not None:
        raise SystemExit("instance %s exists already" % name)
    inst = odb.dbInst.create(block, beside.getMaster(), escape(name))
    connect(inst.findITerm("CLK"), pin_net(beside, "CLK"))
    connect(inst.findITerm("SE"), pin_net(beside, "SE"))
    connect(inst.findITerm("SI"), pin_net(beside, "SI"))
    connect(inst.findITerm("D"), data)
    output = new_net(name.split("$")[0] + "_n")
    connect(inst.findITerm("QN"), output)
    connect(beside.findITerm("SI"), output)
    inst.setLocation(*beside.getLocation())
    inst.setPlacementStatus("PLACED")
    added.append(inst)
    return output


def inverted(source, name):
    output = new_net(name)
    gate("INVx1", name + "_inv", [source], output)
    return output


# Every flop keeps its register value and drives QN, as synthesis maps them,
# so a register's value is read through an inverter and its complement is QN.

# ------------------------------------------------------------------------------
# Port register: slot 0 carries pass 0
# ------------------------------------------------------------------------------
# Bit 0 is taken behind the buffers of seq_parity_q[0]. Bits 1 to 5 were
# unread until now, and each gets a copy of bit 0's chain of input and hold
# buffers, because the port budgets allow an input to arrive at the clock edge.
parity = instance("seq_parity_q[0]$_DFF_P_")


def buffer_chain(port, end):
    chain = []
    current = block.findBTerm(port).getNet()
    while current.getId() != end.getId():
        loads = [iterm for iterm in current.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or loads[0].getInst().getMaster().getName()[:3] != "BUF":
            raise SystemExit("%s does not reach %s through buffers alone" % (port, end.getName()))
        chain.append(loads[0].getInst())
        current = pin_net(loads[0].getInst(), "Y")
    return chain


template = buffer_chain("seq_pass[0]", pin_net(parity, "D"))
pass_bits = [pin_net(parity, "D")]
for bit in range(1, 6):
    source = net("seq_pass[%d]" % bit)
    for stage, original in enumerate(template):
        output = new_net("eco_seq_pass%d_stage%d" % (bit, stage))
        gate(original.getMaster().getName().split("_")[0], "eco_seq_pass%d_buffer%d" % (bit, stage), [source], output)
        source = output
    pass_bits.append(source)
low_zero = new_net("eco_pass_low_zero")
high_zero = new_net("eco_pass_high_zero")
first_next = new_net("eco_seq_first_next")
gate("NOR3x1", "eco_pass_low_nor", pass_bits[0:3], low_zero)
gate("NOR3x1", "eco_pass_high_nor", pass_bits[3:6], high_zero)
gate("AND2x2", "eco_pass_zero_and", [low_zero, high_zero], first_next)
seq_first_n = flop("seq_first_q$_DFF_P_", parity, first_next)

# ------------------------------------------------------------------------------
# Lane 0 pipeline
# ------------------------------------------------------------------------------
# Only lane 0 sets the flag, and only for an item taken from slot 0.
lane = "g_lane[0].u_lane/"
select_next = new_net(lane + "eco_select_first_next")
gate("NOR2x1", lane + "eco_select_first_nor", [seq_first_n, net("g_lane[0].take[1]")], select_next)
stage_n = flop(lane + "select_first$_DFF_P_", instance(lane + "select_half$_DFF_P_"), select_next)
for stage in ("product", "reduce", "result"):
    value = inverted(stage_n, lane + "eco_%s_first_next" % stage)
    stage_n = flop(lane + "%s_first$_DFF_P_" % stage, instance(lane + "%s_half$_DFF_P_" % stage), value)
result_first_n = stage_n

# ------------------------------------------------------------------------------
# Crossbar: lane 0's flag to the bank that it hits
# ------------------------------------------------------------------------------
# A hit is lane 0's valid and bank number, as the crossbar decodes them for
# the other fields. Lanes 1 to 3 never set the flag.
valid_n = pin_net(instance(lane + "result_valid$_SDFF_PN0_"), "QN")
bank_n = [pin_net(instance(lane + "result_bank[%d]$_DFF_P_" % bit), "QN") for bit in range(2)]
bank = [inverted(bank_n[bit], "u_crossbar.eco_lane0_bank%d" % bit) for bit in range(2)]
valid_first = new_net("u_crossbar.eco_lane0_valid_first")
gate("NOR2x1", "u_crossbar.eco_lane0_valid_first_nor", [result_first_n, valid_n], valid_first)

bank_first_n = []
for target in range(BANKS):
    literals = [bank[bit] if target >> bit & 1 else bank_n[bit] for bit in range(2)]
    routed = new_net("u_crossbar.routed_first[%d]" % target)
    gate("AND3x1", "u_crossbar.eco_routed_first%d_and" % target, [valid_first] + literals, routed)
    beside = instance("u_crossbar.bank_half[%d]$_DFF_P_" % target)
    bank_first_n.append(flop("u_crossbar.bank_first[%d]$_DFF_P_" % target, beside, routed))

# ------------------------------------------------------------------------------
# Banks: flag pipeline and forward selects
# ------------------------------------------------------------------------------
# The flag clears all four selects ahead of add_select, so the forward mux
# gives zero and the partial sum is written without the read data.
for target in range(BANKS):
    prefix = "g_bank[%d].u_bank/" % target
    stage_n = bank_first_n[target]
    for stage in ("input", "access", "data"):
        value = inverted(stage_n, prefix + "eco_%s_first_next" % stage)
        stage_n = flop(prefix + "%s_first$_DFF_P_" % stage, instance(prefix + "%s_half$_DFF_P_" % stage), value)
    for select in range(SELECTS):
        register = instance(prefix + "add_select[%d]$_DFF_P_" % select)
        cleared = new_net(prefix + "eco_select_next%d" % select)
        gate("AND2x2", prefix + "eco_select%d_and" % select, [pin_net(register, "D"), stage_n], cleared)
        connect(register.findITerm("D"), cleared)

# ------------------------------------------------------------------------------
# Supplies, report and database
# ------------------------------------------------------------------------------
block.globalConnect(False, False)

flops = [inst for inst in added if inst.getMaster().isSequential()]
gates = [inst for inst in added if not inst.getMaster().isSequential()]
with open(arguments.report, "w") as report:
    report.write("%-28s %d\n" % ("flops added", len(flops)))
    report.write("%-28s %d\n" % ("gates added", len(gates)))
    report.write("%-28s %d\n\n" % ("nets touched", len(touched)))
    for inst in added:
        x, y = inst.getLocation()
        report.write("%-24s %-48s %9.3f %9.3f\n" % (inst.getMaster().getName(), inst.getName(), x / dbu, y / dbu))
with open(arguments.nets, "w") as names:
    names.write("\n".join(sorted(touched)) + "\n")
with open(arguments.cells, "w") as names:
    names.write("\n".join(inst.getName() for inst in added) + "\n")
print("ECO logic: %d flops, %d gates, %d nets touched" % (len(flops), len(gates), len(touched)))

odb.write_db(db, arguments.output)
