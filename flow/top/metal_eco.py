# ------------------------------------------------------------------------------
# metal_eco.py           Output ReLU on the spare cells of the routed top
# ------------------------------------------------------------------------------

import argparse
import gzip
import random
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--liberty", nargs="+", required=True, help="cell views read for their functions")
parser.add_argument("--nets", required=True, help="file for the names of the nets that the edit touches")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.input)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

CHANNELS = 4
RESULT_BITS = 8


# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------
# Registers are found by the name that synthesis gave them ahead of its
# cell suffix ($_DFF_P_ and the like), which can change with the mapping.
def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def register(name):
    found = [inst for inst in block.getInsts() if inst.getName().split("$")[0] == escape(name)]
    if len(found) != 1:
        raise SystemExit("metal ECO: %d registers named %s" % (len(found), name))
    return found[0]


def instance(name):
    found = block.findInst(escape(name))
    if found is None:
        raise SystemExit("metal ECO: no instance %s" % name)
    return found


def port_net(name):
    port = block.findBTerm(name)
    if port is None or port.getNet() is None:
        raise SystemExit("metal ECO: no port %s" % name)
    return port.getNet()


def pin_net(inst, pin):
    found = inst.findITerm(pin).getNet()
    if found is None:
        raise SystemExit("metal ECO: %s/%s is not connected" % (inst.getName(), pin))
    return found


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def mean(points):
    return sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_point(net):
    points = [centre(iterm.getInst()) for iterm in net.getITerms()]
    for port in net.getBTerms():
        box = port.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return mean(points)


# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------
# Decode nets are recognized by the function they compute, so that a rebuilt
# base with other gates and net numbers still matches.
functions = {}
for path in arguments.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    with opener(path, "rt") as liberty:
        for line in liberty:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin:
                expression = found.group(1)
                expression = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = expression

WIDTH = 4096
MASK = (1 << WIDTH) - 1
space = {}


def use_space(names):
    # Every combination of the named free inputs, the others at random. A
    # decode such as address == CTRL is true for one address in 1024, which
    # random patterns alone would hardly ever hit.
    global WIDTH, MASK
    names = sorted(set(names))
    if len(names) > 20:
        raise SystemExit("metal ECO: %d free inputs are too many to enumerate" % len(names))
    WIDTH = max(4096, 1 << len(names))
    MASK = (1 << WIDTH) - 1
    space.clear()
    for index, name in enumerate(names):
        block_bits = 1 << (index + 1)
        unit = ((1 << (block_bits // 2)) - 1) << (block_bits // 2)
        space[name] = unit * (MASK // ((1 << block_bits) - 1))


class Logic:
    # Bit-parallel evaluation on WIDTH patterns. A net that no combinational
    # cell drives (register outputs, ports, macros, clock gates) is a free
    # input, and `fixed` pins some of them to a constant.
    def __init__(self, fixed=None):
        self.fixed = {name: (MASK if value else 0) for name, value in (fixed or {}).items()}
        self.values = {}

    def leaf(self, net):
        if net.getName() in self.fixed:
            return self.fixed[net.getName()]
        if net.getName() in space:
            return space[net.getName()]
        generator = random.Random(net.getName())
        return generator.getrandbits(WIDTH)

    def value(self, net):
        name = net.getName()
        if name in self.values:
            return self.values[name]
        stack = [net]
        while stack:
            current = stack[-1]
            if current.getName() in self.values:
                stack.pop()
                continue
            inputs = self.cell_inputs(current)
            if inputs is None:
                self.values[current.getName()] = self.leaf(current)
                stack.pop()
                continue
            pending = [n for n in inputs.values() if n.getName() not in self.values]
            if pending:
                stack.extend(pending)
                continue
            source = driver(current)
            expression = functions[source.getInst().getMaster().getName()][source.getMTerm().getName()]
            scope = {pin: self.values[n.getName()] for pin, n in inputs.items()}
            self.values[current.getName()] = eval(expression, {}, scope) & MASK if expression.strip() not in ("0", "1") \
                else (MASK if expression.strip() == "1" else 0)
            stack.pop()
        return self.values[name]

    # Input nets of the combinational driver, or None for a free input
    def cell_inputs(self, net):
        if net.getName() in self.fixed:
            return None
        source = driver(net)
        if source is None:
            return None
        cell = functions.get(source.getInst().getMaster().getName(), {})
        expression = cell.get(source.getMTerm().getName())
        if expression is None:
            return None
        pins = set(re.findall(r"[A-Za-z_]\w*", expression))
        inputs = {}
        for pin in pins:
            iterm = source.getInst().findITerm(pin)
            if iterm is None or not iterm.isInputSignal() or iterm.getNet() is None:
                return None
            inputs[pin] = iterm.getNet()
        return inputs


def cone(nets, depth=12):
    found = {}
    frontier = list(nets)
    for _ in range(depth):
        following = []
        for net in frontier:
            if net.getName() in found:
                continue
            found[net.getName()] = net
            inputs = Logic().cell_inputs(net)
            if inputs:
                following.extend(inputs.values())
        frontier = following
    return list(found.values())


def free_inputs(nets, fixed=()):
    return [net.getName() for net in cone(nets, 64) if Logic().cell_inputs(net) is None
            and net.getName() not in fixed]


def matching(candidates, target, near):
    # The nearest net that carries the target or its complement
    logic = Logic()
    plain = [net for net in candidates if logic.value(net) == target]
    inverted = [net for net in candidates if logic.value(net) == target ^ MASK]
    plain.sort(key=lambda net: distance(net_point(net), near))
    inverted.sort(key=lambda net: distance(net_point(net), near))
    return (plain[0] if plain else None), (inverted[0] if inverted else None)


# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
ROLE_MASTERS = {
    "inv": "INVx2", "nand": "NAND2x1", "nor": "NOR2x1", "aoi": "AOI21x1", "oai": "OAI21x1",
    "ao": "AO21x1", "oa": "OA21x2", "xor": "XOR2x1", "buf2": "BUFx2", "buf4": "BUFx4", "flop": "SDFHx1",
}

groups = {}
for inst in block.getInsts():
    found = re.fullmatch(r"spare_g(\d\d)_(\w+)", inst.getName())
    if found:
        groups.setdefault(found.group(1), {})[found.group(2)] = inst


def clock_root(net):
    # Ports reached through buffers and inverters only, None behind a gate
    for _ in range(64):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        data = inst.findITerm("A")
        if data is None or data.getNet() is None:
            return None
        net = data.getNet()
    return None


def scan_load(iterm):
    return iterm.getMTerm().getName() == "SI" or iterm.getInst().getMaster().getName().startswith("BUF")


spares = []
for number, members in sorted(groups.items()):
    if "tielo" not in members or "tiehi" not in members:
        raise SystemExit("metal ECO: spare group %s has no tie cells" % number)
    low = members["tielo"].findITerm("L").getNet()
    high = members["tiehi"].findITerm("H").getNet()
    if low is None or high is None:
        raise SystemExit("metal ECO: tie cells of spare group %s are not connected" % number)
    for role, inst in members.items():
        kind = role if role in ("buf2", "buf4") else re.sub(r"\d$", "", role)
        if kind not in ROLE_MASTERS:
            continue
        if not inst.getMaster().getName().startswith(ROLE_MASTERS[kind] + "_"):
            raise SystemExit("metal ECO: %s is %s" % (inst.getName(), inst.getMaster().getName()))
        # A spare flop may already drive the next scan input of its chain,
        # directly or through a hold buffer
        output = inst.findITerm("QN" if kind == "flop" else "Y")
        loads = [] if output.getNet() is None else \
            [iterm for iterm in output.getNet().getITerms() if iterm.isInputSignal()]
        if output.getNet() is not None and output.getNet().getBTermCount() or \
           any(kind != "flop" or not scan_load(iterm) for iterm in loads):
            continue
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()
                  and iterm.getMTerm().getName() in ("A", "B", "A1", "A2", "D")]
        if any(iterm.getNet() is None or iterm.getNet().getId() != low.getId() for iterm in inputs):
            continue
        clock = clock_root(pin_net(inst, "CLK")) if kind == "flop" else None
        spares.append({"inst": inst, "kind": kind, "low": low, "high": high, "clock": clock,
                       "point": centre(inst), "group": number})

if not spares:
    raise SystemExit("metal ECO: no free spare cells in %s" % arguments.input)

touched = {}
used = []
new_pins = []


def touch(net):
    touched[net.getName()] = net


def new_net(name):
    if block.findNet(escape(name)) is not None:
        raise SystemExit("metal ECO: net %s exists already" % name)
    created = odb.dbNet.create(block, escape(name))
    touch(created)
    return created


# Spare gates and their tie nets carry dont_touch, which odb enforces on
# every connection. It is lifted for the edit and set again.
def connect(iterm, net):
    held = [item for item in (iterm.getInst(), iterm.getNet(), net) if item is not None and item.isDoNotTouch()]
    for item in held:
        item.setDoNotTouch(False)
    if iterm.getNet() is not None:
        touch(iterm.getNet())
        iterm.disconnect()
    iterm.connect(net)
    for item in held:
        item.setDoNotTouch(True)
    touch(net)
    new_pins.append((net, iterm))


# Gates taken from one group, at most. The cells of a group sit within about
# 2 x 1 um, and with 10 of its gates wired (group g00 of run 025) the router
# left 9 spacing violations among their pins after 64 iterations. Flops do
# not count, as each group holds one.
MAX_GATES_PER_GROUP = 6


def group_full(spare):
    return spare["kind"] != "flop" and MAX_GATES_PER_GROUP <= sum(
        1 for s in used if s["group"] == spare["group"] and s["kind"] != "flop")


def take(kind, near, clock=None):
    free = [s for s in spares if s["kind"] == kind and s["clock"] == clock and s not in used
            and not group_full(s)]
    if not free:
        return None
    return min(free, key=lambda s: distance(s["point"], near))


# ------------------------------------------------------------------------------
# Gates from spares
# ------------------------------------------------------------------------------
# Each function lists the ways the groups can make it, one cell each, with
# "low" and "high" for the group's own tie nets. Where none is left near
# enough, the function is built from two cells (AND2 as NAND2 and INV).
RECIPES = {
    "INV":   [("inv", {"A": 0}), ("nor", {"A": 0, "B": "low"}), ("nand", {"A": 0, "B": "high"}),
              ("xor", {"A": 0, "B": "high"})],
    "NAND2": [("nand", {"A": 0, "B": 1}), ("aoi", {"A1": 0, "A2": 1, "B": "low"}),
              ("oai", {"A1": 0, "A2": "low", "B": 1})],
    "NOR2":  [("nor", {"A": 0, "B": 1}), ("oai", {"A1": 0, "A2": 1, "B": "high"}),
              ("aoi", {"A1": 0, "A2": "high", "B": 1})],
    "AND2":  [("ao", {"A1": 0, "A2": 1, "B": "low"}), ("oa", {"A1": 0, "A2": "low", "B": 1})],
    "AO21":  [("ao", {"A1": 0, "A2": 1, "B": 2})],
    "OA21":  [("oa", {"A1": 0, "A2": 1, "B": 2})],
    "AOI21": [("aoi", {"A1": 0, "A2": 1, "B": 2})],
    "OAI21": [("oai", {"A1": 0, "A2": 1, "B": 2})],
    "BUF":   [("buf4", {"A": 0}), ("buf2", {"A": 0})],
}
TWO_CELLS = {"AND2": "NAND2", "AO21": "AOI21", "OA21": "OAI21"}

# Two cells are taken where they lie this much (um) nearer than one cell
DETOUR = 20.0


def build(spare, pins, inputs, output):
    inst = spare["inst"]
    for pin, source in pins.items():
        net = spare[source] if source in ("low", "high") else inputs[source]
        if net.getId() != spare["low"].getId() or pin_net(inst, pin).getId() != net.getId():
            connect(inst.findITerm(pin), net)
    connect(inst.findITerm("Y"), output)
    used.append(spare)


def nearest(function, near):
    found = [(take(kind, near), pins) for kind, pins in RECIPES.get(function, [])]
    found = [(spare, pins) for spare, pins in found if spare]
    return min(found, key=lambda item: distance(item[0]["point"], near)) if found else (None, None)


def gate(function, inputs, name, near=None):
    near = near or mean([net_point(net) for net in inputs])
    spare, pins = nearest(function, near)
    if function in TWO_CELLS:
        inner, _ = nearest(TWO_CELLS[function], near)
        inverter, _ = nearest("INV", near)
        if inner and inverter:
            pair = max(distance(inner["point"], near), distance(inverter["point"], near))
            if spare is None or pair + DETOUR * dbu < distance(spare["point"], near):
                complement = gate(TWO_CELLS[function], inputs, name + "_n", near)
                return gate("INV", [complement], name, mean([near, used[-1]["point"]]))
    if spare is None:
        raise SystemExit("metal ECO: no spare left for %s %s" % (function, name))
    output = new_net(name)
    build(spare, pins, inputs, output)
    return output


def flop(output, clock, data, near):
    spare = take("flop", near, clock)
    if spare is None:
        raise SystemExit("metal ECO: no spare flop on %s for %s" % (clock, output.getName()))
    inst = spare["inst"]
    connect(inst.findITerm("D"), data)
    chain = inst.findITerm("QN").getNet()
    connect(inst.findITerm("QN"), output)
    if chain is not None:
        for iterm in list(chain.getITerms()):
            connect(iterm, output)
        touched.pop(chain.getName())
        odb.dbNet.destroy(chain)
    used.append(spare)
    return output


# ------------------------------------------------------------------------------
# AHB register: CTRL bit 3
# ------------------------------------------------------------------------------
# kernel_set (CTRL bit 2) has the same reset, write and read-back as the new
# bit. With its data at 1 and its value at 0, its next state is the CTRL
# write strobe under the fabric reset, and with both at 1 it is the reset
# alone. The bit's share of hrdata[2] is the CTRL read select.
kernel_set = register("u_ahb_slave.kernel_set")
kernel_next = pin_net(kernel_set, "D")
kernel_n = pin_net(kernel_set, "QN")
data_2 = port_net("hwdata[2]").getName()
near_ahb = centre(kernel_set)

use_space(free_inputs([kernel_next], (data_2, kernel_n.getName())))
write_strobe = Logic({data_2: 1, kernel_n.getName(): 1}).value(kernel_next)
fabric_reset_n = Logic({data_2: 1, kernel_n.getName(): 0}).value(kernel_next)
if write_strobe in (0, MASK) or fabric_reset_n in (0, MASK):
    raise SystemExit("metal ECO: kernel_set's next state is not a CTRL write under the fabric reset")
decode = cone([kernel_next])
strobe, strobe_n = matching(decode, write_strobe, near_ahb)
reset_n, _ = matching(decode, fabric_reset_n, near_ahb)
if strobe_n is None and strobe is None:
    raise SystemExit("metal ECO: no net carries the CTRL write strobe")
if reset_n is None:
    raise SystemExit("metal ECO: no net carries the fabric reset")


def buffered(port):
    # The port's net as the logic sees it, behind its input buffers
    net = port_net(port)
    for _ in range(4):
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUF"):
            break
        net = pin_net(loads[0].getInst(), "Y")
    return net


data_3 = buffered("hwdata[3]")
if strobe_n is None:
    strobe_n = gate("INV", [strobe], "u_ahb_slave.metal_ctrl_write_n")

# relu <= reset ? (write ? hwdata[3] : relu) : 0, with the strobe taken low
relu_n = new_net("u_ahb_slave.metal_relu_n")
hold_or_write = gate("NAND2", [relu_n, strobe_n], "u_ahb_slave.metal_relu_keep", near_ahb)
selected = gate("OA21", [data_3, strobe_n, hold_or_write], "u_ahb_slave.metal_relu_select", near_ahb)
relu_next = gate("AND2", [selected, reset_n], "u_ahb_slave.metal_relu_next", near_ahb)
flop(relu_n, "hclk", relu_next, near_ahb)
relu = gate("INV", [relu_n], "u_ahb_slave.metal_relu")

# ------------------------------------------------------------------------------
# AHB read-back: hrdata[3]
# ------------------------------------------------------------------------------
# With kernel_set flipped, hrdata[2] changes exactly where CTRL is read.
read_data_2 = port_net("hrdata[2]")
read_select = Logic({kernel_n.getName(): 0}).value(read_data_2) ^ Logic({kernel_n.getName(): 1}).value(read_data_2)
if read_select in (0, MASK):
    raise SystemExit("metal ECO: hrdata[2] does not depend on kernel_set")
read_port = port_net("hrdata[3]")
read_decode = cone([read_data_2, read_port])
select, select_n = matching(read_decode, read_select, near_ahb)

read_source = driver(read_port)
if read_source is None:
    raise SystemExit("metal ECO: hrdata[3] has no driver")
if read_source.getInst().getMaster().getName().startswith("BUF"):
    read_pin = read_source.getInst().findITerm("A")
else:
    read_pin = None
old_read = read_pin.getNet() if read_pin else read_port
if select is not None:
    read_term = [select, relu]
elif select_n is not None:
    term = gate("NOR2", [select_n, relu_n], "u_ahb_slave.metal_read_relu", near_ahb)
    read_term = [term, term]
else:
    # No single net: the fewest nets whose AND is the select, each a net that
    # is high wherever the select is, taken in either polarity
    terms = []
    product = MASK
    logic = Logic()
    covers = [(net, logic.value(net)) for net in read_decode]
    covers = [(net, False, value) for net, value in covers if read_select & ~value & MASK == 0] + \
             [(net, True, value ^ MASK) for net, value in covers if read_select & value == 0]
    while product != read_select and len(terms) < 4 and covers:
        net, low, value = min(covers, key=lambda c: (bin(product & c[2]).count("1"),
                                                     distance(net_point(c[0]), near_ahb)))
        if product & value == product:
            break
        terms.append((net, low))
        product &= value
    if product != read_select:
        raise SystemExit("metal ECO: no nets carry the CTRL read select")
    print("metal ECO: CTRL read select from %s" % ", ".join(("~" if low else "") + net.getName() for net, low in terms))
    highs = [net for net, low in terms if not low]
    lows = [net for net, low in terms if low]
    while len(lows) > 1:
        highs.append(gate("NOR2", lows[:2], "u_ahb_slave.metal_read_select%d" % len(highs), near_ahb))
        lows = lows[2:]
    if lows:
        highs.append(gate("INV", lows, "u_ahb_slave.metal_read_select%d" % len(highs), near_ahb))
    highs.append(relu)
    while len(highs) > 2:
        highs = [gate("AND2", highs[:2], "u_ahb_slave.metal_read_select%d" % len(highs), near_ahb)] + highs[2:]
    read_term = highs
if read_pin is not None:
    new_read = gate("AO21", read_term + [old_read], "u_ahb_slave.metal_hrdata3")
    connect(read_pin, new_read)
else:
    moved = new_net("u_ahb_slave.metal_hrdata3_base")
    connect(read_source, moved)
    old_read = moved
    new_read = gate("AO21", read_term + [moved], "u_ahb_slave.metal_hrdata3")
    connect(driver(new_read), read_port)
    touched.pop(new_read.getName())
    new_pins[:] = [pin for pin in new_pins if pin[0].getId() != new_read.getId()]
    odb.dbNet.destroy(new_read)
    new_read = read_port

# ------------------------------------------------------------------------------
# Configuration crossing: the new top bit
# ------------------------------------------------------------------------------
# Both copies run on the free clock of their side, and a spare mux under the
# clock gate's enable holds them between copies, since the groups have no
# enable flop and the gated leaves have no spare sink.
shadow_gate = instance("u_config_cdc.u_shadow_gate.u_icg")
copy_gate = instance("u_config_cdc.u_copy_gate.u_icg")
send = pin_net(shadow_gate, "ENA")
copy_enable = pin_net(copy_gate, "ENA")

shadow_n = new_net("u_config_cdc.metal_shadow_relu_n")
near_shadow = centre(shadow_gate)
shadow_keep = gate("NOR2", [send, shadow_n], "u_config_cdc.metal_shadow_relu_keep", near_shadow)
shadow_next = gate("AO21", [send, relu, shadow_keep], "u_config_cdc.metal_shadow_relu_next", near_shadow)
flop(shadow_n, "hclk", shadow_next, near_shadow)

# The core copy clears under the core reset, as every bit of the word with a
# reset value of 0 does. Such a bit's next state with its shadow bit at 1 is
# the core reset alone.
core_reset_n = None
for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
    found = re.fullmatch(r"u_config_cdc\.core_config\\\[(\d+)\\\]\$\w+", inst.getName())
    if not found:
        continue
    source = register("u_config_cdc.shadow[%s]" % found.group(1))
    source_n = pin_net(source, "QN").getName()
    word_next = pin_net(inst, "D")
    use_space(free_inputs([word_next], (source_n,)))
    if Logic({source_n: 1}).value(word_next) != 0:
        continue
    core_reset_n = Logic({source_n: 0}).value(word_next)
    reset_candidates = cone([word_next])
    break
if core_reset_n is None or core_reset_n in (0, MASK):
    raise SystemExit("metal ECO: no bit of u_config_cdc.core_config clears under the core reset")

requant_flops = [[register("g_requant[%d].u_requant.result[%d]" % (channel, bit)) for bit in range(RESULT_BITS)]
                 for channel in range(CHANNELS)]
requant_points = [mean([centre(inst) for inst in flops]) for flops in requant_flops]
near_core = mean([centre(copy_gate), mean(requant_points)])
core_reset, core_reset_low = matching(reset_candidates, core_reset_n, centre(copy_gate))
if core_reset_low is not None:
    shadow_cleared = gate("NOR2", [shadow_n, core_reset_low], "u_config_cdc.metal_core_relu_load", near_core)
elif core_reset is not None:
    shadow_relu = gate("INV", [shadow_n], "u_config_cdc.metal_shadow_relu", near_core)
    shadow_cleared = gate("AND2", [shadow_relu, core_reset], "u_config_cdc.metal_core_relu_load", near_core)
else:
    raise SystemExit("metal ECO: no net carries the core reset")

core_n = new_net("u_config_cdc.metal_core_relu_n")
core_keep = gate("NOR2", [copy_enable, core_n], "u_config_cdc.metal_core_relu_keep", near_core)
core_next = gate("AO21", [copy_enable, shadow_cleared, core_keep], "u_config_cdc.metal_core_relu_next", near_core)
flop(core_n, "clk", core_next, near_core)
core_relu = gate("INV", [core_n], "u_config_cdc.metal_core_relu", near_core)

# ------------------------------------------------------------------------------
# Requantizers: result cleared for a negative value
# ------------------------------------------------------------------------------
# D'[i] = D[i] & ~(relu & D[7]), which for bit 7 is D[7] & ~relu
result_next = []
for channel, flops in enumerate(requant_flops):
    prefix = "g_requant[%d].u_requant." % channel
    bits = [pin_net(inst, "D") for inst in flops]
    keep = gate("NAND2", [core_relu, bits[RESULT_BITS - 1]], prefix + "metal_keep", requant_points[channel])
    # keep reaches the eight bits' gates, spread over up to some 75 um: from
    # one small spare gate the far inputs saw 375 ps of slew at SS (limit
    # 320 ps, run 025), so each half of the bits takes a spare buffer.
    halves = [flops[:RESULT_BITS // 2], flops[RESULT_BITS // 2:]]
    keep_bits = {}
    for half, members in enumerate(halves):
        buffered_keep = gate("BUF", [keep], prefix + "metal_keep_buf[%d]" % half,
                             mean([centre(inst) for inst in members]))
        for inst in members:
            keep_bits[inst.getName()] = buffered_keep
    for bit, inst in enumerate(flops):
        cleared = gate("AND2", [bits[bit], keep_bits[inst.getName()]], prefix + "metal_result_next[%d]" % bit,
                       centre(inst))
        connect(inst.findITerm("D"), cleared)
    result_next.append(bits)

# ------------------------------------------------------------------------------
# Self-check on the patched netlist
# ------------------------------------------------------------------------------
use_space(free_inputs([kernel_next], (data_2, kernel_n.getName())))
values = Logic()


def value(net):
    return values.value(net)


def check(label, net, expected):
    if value(net) != expected & MASK:
        raise SystemExit("metal ECO: the patched %s does not compute its function" % label)


def mux(select, one, zero):
    return (select & one) | (~select & zero)


relu_value = ~value(relu_n)
check("relu register", relu_next,
      value(reset_n) & mux(~value(strobe_n) if strobe is None else value(strobe), value(data_3), relu_value))
check("hrdata[3]", new_read, value(old_read) | (read_select & relu_value))
check("shadow bit", shadow_next, mux(value(send), relu_value, ~value(shadow_n)))
check("core bit", core_next,
      mux(value(copy_enable), (value(core_reset) if core_reset else ~value(core_reset_low)) & ~value(shadow_n),
          ~value(core_n)))
for channel, flops in enumerate(requant_flops):
    negative = value(result_next[channel][RESULT_BITS - 1])
    for bit, inst in enumerate(flops):
        check("result[%d] of channel %d" % (bit, channel), pin_net(inst, "D"),
              value(result_next[channel][bit]) & ~(~value(core_n) & negative))

# ------------------------------------------------------------------------------
# Report, net list and database
# ------------------------------------------------------------------------------
def reach(net, iterm):
    source = driver(net)
    if source is None or not iterm.isInputSignal():
        return 0
    return distance(centre(source.getInst()), centre(iterm.getInst()))


spare_nets = {s["low"].getName() for s in spares} | {s["high"].getName() for s in spares}
counts = {}
for spare in used:
    key = (spare["inst"].getMaster().getName(), spare["clock"] or "-")
    counts[key] = counts.get(key, 0) + 1
links = sorted(((reach(net, iterm), net.getName(), iterm) for net, iterm in new_pins
                if net.getName() not in spare_nets), key=lambda link: -link[0])
longest, longest_net, longest_pin = links[0]

with open(arguments.report, "w") as report:
    report.write("Spares used\n\n")
    report.write("%-24s %-6s %5s\n" % ("cell", "clock", "count"))
    for (master, clock), count in sorted(counts.items()):
        report.write("%-24s %-6s %5d\n" % (master, clock, count))
    report.write("%-24s %-6s %5d\n\n" % ("total", "", len(used)))
    report.write("%-40s %d\n" % ("free spares left", len(spares) - len(used)))
    report.write("%-40s %d\n" % ("nets touched", len(touched)))
    report.write("%-40s %.1f um (%s to %s/%s)\n\n" % ("longest new connection", longest / dbu, longest_net,
                 longest_pin.getInst().getName(), longest_pin.getMTerm().getName()))
    report.write("Spare cells\n\n")
    for spare in used:
        inst = spare["inst"]
        output = inst.findITerm("QN" if spare["kind"] == "flop" else "Y").getNet()
        x, y = inst.getLocation()
        report.write("%-20s %-20s %-6s %8.2f %8.2f  %s\n" % (inst.getName(), inst.getMaster().getName(),
                     spare["clock"] or "-", x / dbu, y / dbu, output.getName()))
    report.write("\nNew connections, driver to pin (um)\n\n")
    for length, name, iterm in links:
        if iterm.isInputSignal():
            report.write("%-56s %-36s %8.1f\n" % (name, "%s/%s" % (iterm.getInst().getName(),
                         iterm.getMTerm().getName()), length / dbu))
    report.write("\nTie nets that lost or gained a pin\n\n")
    for name in sorted(spare_nets & set(touched)):
        report.write("  %s\n" % name)

with open(arguments.nets, "w") as names:
    names.write("\n".join(sorted(touched)) + "\n")
print("metal ECO: %d spares used, %d nets touched, longest new connection %.1f um"
      % (len(used), len(touched), longest / dbu))

odb.write_db(db, arguments.output)
