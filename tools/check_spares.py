# ------------------------------------------------------------------------------
# check_spares.py        Spare cells against their insertion record
# ------------------------------------------------------------------------------

import argparse
import json
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("manifest", help="record written by flow/common/spares.py")
parser.add_argument("database")
parser.add_argument("--places", required=True,
                    help="places of the legalized spares: written with --record, compared otherwise")
parser.add_argument("--record", action="store_true")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
with open(arguments.manifest) as stream:
    manifest = json.load(stream)

failures = []


def fail(message):
    failures.append(message)


# ------------------------------------------------------------------------------
# Clock root of a flop
# ------------------------------------------------------------------------------
def clock_source(iterm):
    # Clock port and first clock gate above a clock pin
    net = iterm.getNet()
    gate = None
    for _ in range(64):
        if net is None:
            return None, gate
        ports = [port for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName(), gate
        sources = [term for term in net.getITerms() if term.isOutputSignal()]
        if not sources:
            return None, gate
        inst = sources[0].getInst()
        if inst.findITerm("GCLK") is not None:
            gate = gate or inst.getName()
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return None, gate
        net = inputs[0].getNet()
    return None, gate


# ------------------------------------------------------------------------------
# Count, masters and ties
# ------------------------------------------------------------------------------
expected = {cell["name"]: (group, cell) for group in manifest["groups"] for cell in group["cells"]}
found = {inst.getName(): inst for inst in block.getInsts() if inst.getName().startswith("spare_")}

for name in sorted(set(expected) - set(found)):
    fail("%s: missing" % name)
for name in sorted(set(found) - set(expected)):
    fail("%s: not in the insertion record" % name)

for name in sorted(set(expected) & set(found)):
    group, cell = expected[name]
    inst = found[name]
    if inst.getMaster().getName() != cell["master"]:
        fail("%s: master %s, recorded %s" % (name, inst.getMaster().getName(), cell["master"]))
        continue
    low = block.findNet(group["name"] + "_lo")
    tie = block.findInst(group["name"] + "_tielo")
    if low is None or tie is None or tie.findITerm("L").getNet() != low:
        fail("%s: the group's low tie is gone" % name)
        continue
    for pin, net_name in cell["tied"].items():
        net = inst.findITerm(pin).getNet()
        if net is None or net.getName() != net_name:
            fail("%s/%s: on %s, tied to %s at insertion" % (name, pin, net.getName() if net else "nothing", net_name))
    is_flop = name.endswith("_flop")
    # A flop's output feeds its scan chain
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and not name.endswith(("_tielo", "_tiehi", "_flop")) and iterm.getNet() is not None:
            fail("%s/%s: output drives %s" % (name, iterm.getMTerm().getName(), iterm.getNet().getName()))
    if is_flop:
        root, gate = clock_source(inst.findITerm("CLK"))
        if (root, gate) != (group["clock"], group["gate"]):
            fail("%s: clock %s through gate %s, %s through %s at insertion"
                 % (name, root, gate, group["clock"], group["gate"]))
    elif not inst.isDoNotTouch():
        fail("%s: dont_touch cleared" % name)

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------
places = {name: [inst.getLocation()[0], inst.getLocation()[1], inst.getOrient(), inst.getPlacementStatus()]
          for name, inst in found.items()}
if arguments.record:
    for name, (x, y, orient, status) in sorted(places.items()):
        if status != "FIRM":
            fail("%s: %s after legalization, not fixed (FIRM)" % (name, status))
    if not failures:
        with open(arguments.places, "w") as stream:
            json.dump(places, stream, indent=0, sort_keys=True)
else:
    with open(arguments.places) as stream:
        legal = json.load(stream)
    for name in sorted(set(legal) & set(places)):
        if places[name][:3] != legal[name][:3]:
            fail("%s: at %d %d %s, legalized at %d %d %s" % ((name,) + tuple(places[name][:3]) + tuple(legal[name][:3])))
        if places[name][3] != "FIRM":
            fail("%s: %s, not fixed (FIRM)" % (name, places[name][3]))

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
summary = manifest["summary"]
print("spares in %s: %d groups, %d cells found, %d recorded, flops %s"
      % (arguments.database, summary["groups"], len(found), len(expected),
         " ".join("%s %d" % item for item in sorted(summary["flops"].items()))))
for message in failures:
    print("FAIL " + message)
if failures:
    print("SPARES FAIL (%d)" % len(failures))
    sys.exit(1)
print("SPARES PASS (%s)" % ("places recorded" if arguments.record else "count, masters, ties and places unchanged"))
