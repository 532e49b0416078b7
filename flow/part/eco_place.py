# ------------------------------------------------------------------------------
# eco_place.py           ECO cells placed into nearby fill gaps
# ------------------------------------------------------------------------------

import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--cells", required=True, help="names of the new cells, one a line")
parser.add_argument("--report", required=True)
parser.add_argument("--chains", required=True, help="chain report, in the layout of the base's")
parser.add_argument("--rows", type=int, default=12, help="rows searched above and below")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.input)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

with open(arguments.cells) as names:
    new_cells = [block.findInst(name) for name in names.read().split()]
if None in new_cells:
    raise SystemExit("a new cell is missing from %s" % arguments.input)

# ------------------------------------------------------------------------------
# Free runs
# ------------------------------------------------------------------------------
# The routed base has every free site filled, so a run of abutting fill cells
# is exactly the space that a new cell can take without moving any other.
rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
row_of = {row.getBBox().yMin(): row for row in rows}
fill = {y: [] for y in row_of}
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_SPACER" and inst not in new_cells:
        box = inst.getBBox()
        if box.yMin() in fill:
            fill[box.yMin()].append(inst)

runs = {}
for y, cells in fill.items():
    cells.sort(key=lambda inst: inst.getBBox().xMin())
    spans = []
    for inst in cells:
        box = inst.getBBox()
        if spans and spans[-1][1] == box.xMin():
            spans[-1][1] = box.xMax()
        else:
            spans.append([box.xMin(), box.xMax()])
    runs[y] = spans


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def best_site(inst):
    width = inst.getMaster().getWidth()
    box = inst.getBBox()
    x_target = (box.xMin() + box.xMax()) // 2
    y_target = (box.yMin() + box.yMax()) // 2
    row_index = min(range(len(rows)), key=lambda index: abs(rows[index].getBBox().yMin() - box.yMin()))
    best = None
    for index in range(max(0, row_index - arguments.rows), min(len(rows), row_index + arguments.rows + 1)):
        row = rows[index]
        y = row.getBBox().yMin()
        height = row.getBBox().yMax() - y
        step = row.getSite().getWidth()
        origin = row.getBBox().xMin()
        for span_index, (start, end) in enumerate(runs[y]):
            if end - start < width:
                continue
            x = min(max(x_target - width // 2, start), end - width)
            x = origin + (x - origin) // step * step
            if x < start:
                x += step
            if x + width > end:
                continue
            cost = abs(x + width // 2 - x_target) + abs(y + height // 2 - y_target)
            if best is None or cost < best[0]:
                best = (cost, row, span_index, x)
    return best


# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Flops go first, since they need the widest gaps, and each cell takes the
# gap nearest to where the logic stage started it.
removed = 0
lines = []
for inst in sorted(new_cells, key=lambda inst: -inst.getMaster().getWidth()):
    start = inst.getLocation()
    found = best_site(inst)
    if found is None:
        raise SystemExit("no fill gap for %s within %d rows" % (inst.getName(), arguments.rows))
    cost, row, span_index, x = found
    y = row.getBBox().yMin()
    width = inst.getMaster().getWidth()
    for cell in [cell for cell in fill[y] if cell.getBBox().xMin() < x + width and cell.getBBox().xMax() > x]:
        fill[y].remove(cell)
        odb.dbInst.destroy(cell)
        removed += 1
    start_span, end_span = runs[y][span_index]
    runs[y][span_index:span_index + 1] = [span for span in ([start_span, x], [x + width, end_span])
                                          if span[1] > span[0]]
    inst.setOrient(row.getOrient())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    lines.append("%-48s %9.3f %9.3f %7.2f" % (inst.getName(), x / dbu, y / dbu,
                                               (abs(x - start[0]) + abs(y - start[1])) / dbu))

with open(arguments.report, "w") as report:
    report.write("%-28s %d\n" % ("fill cells removed", removed))
    report.write("%-28s %d\n\n" % ("cells placed", len(new_cells)))
    report.write("%-48s %9s %9s %7s\n" % ("cell", "x um", "y um", "moved"))
    report.write("\n".join(lines) + "\n")
print("ECO place: %d cells into fill gaps, %d fill cells removed" % (len(new_cells), removed))

# ------------------------------------------------------------------------------
# Scan chains as stitched
# ------------------------------------------------------------------------------
# Each chain is traced from its scan_in port through the hold buffers to its
# scan_out port, so the report gives the order and length that the layout has.
def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def output_of(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    return outputs[0].getNet() if len(outputs) == 1 else None


def clock_root(net):
    for _ in range(64):
        ports = [port for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        step = inst.findITerm("CLK") if inst.findITerm("GCLK") is not None else single_input(inst)
        if step is None or step.getNet() is None:
            return None
        net = step.getNet()
    return None


def next_stage(net, bit):
    # Breadth first through buffers and inverters to the next SI or the port
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop(0)
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        if any(port.getName() == "scan_out[%d]" % bit for port in current.getBTerms()):
            return None
        loads = [iterm for iterm in current.getITerms() if iterm.isInputSignal()]
        stages = [iterm.getInst() for iterm in loads if iterm.getMTerm().getName() == "SI"]
        if len(stages) > 1:
            raise SystemExit("chain %d forks at %s" % (bit, current.getName()))
        if stages:
            return stages[0]
        for iterm in loads:
            inst = iterm.getInst()
            if not inst.getMaster().isSequential() and single_input(inst) is not None and output_of(inst) is not None:
                pending.append(output_of(inst))
    raise SystemExit("chain %d ends at %s without reaching scan_out[%d]" % (bit, net.getName(), bit))


chains = []
bit = 0
while block.findBTerm("scan_in[%d]" % bit) is not None:
    order = []
    stage = next_stage(block.findBTerm("scan_in[%d]" % bit).getNet(), bit)
    while stage is not None:
        if len(order) > len(block.getInsts()):
            raise SystemExit("chain %d loops" % bit)
        order.append(stage)
        stage = next_stage(stage.findITerm("QN").getNet(), bit)
    chains.append((clock_root(order[0].findITerm("CLK").getNet()), bit, order))
    bit += 1

with open(arguments.chains, "w") as report:
    report.write("%-6s %3s %6s %10s   %s\n" % ("clock", "bit", "flops", "wire um", "first ... last"))
    for clock, bit, order in chains:
        length = sum(abs(centre(a)[0] - centre(b)[0]) + abs(centre(a)[1] - centre(b)[1])
                     for a, b in zip(order, order[1:])) / dbu
        report.write("%-6s %3d %6d %10.1f   %s ... %s\n" % (clock, bit, len(order), length,
                                                            order[0].getName(), order[-1].getName()))
    for clock, bit, order in chains:
        report.write("\nchain %d (%s)\n" % (bit, clock))
        report.write("\n".join(inst.getName() for inst in order) + "\n")
print("ECO place: %d chains traced, %d flops" % (len(chains), sum(len(order) for _, _, order in chains)))

odb.write_db(db, arguments.output)
