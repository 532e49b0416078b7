# ------------------------------------------------------------------------------
# metal_report.py        Masks, nets and timing of the metal-only ECO
# ------------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--logic", required=True, help="report of the logic stage")
parser.add_argument("--route", required=True, help="report of the route stage")
parser.add_argument("--base-def", required=True)
parser.add_argument("--def", dest="final_def", required=True)
parser.add_argument("--timing-base", required=True)
parser.add_argument("--timing", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


# ------------------------------------------------------------------------------
# DEF wiring by layer
# ------------------------------------------------------------------------------
# Each wire segment, patch and via goes to the layers that it draws on. Net
# names are kept apart from the shapes, so a layer differs only where its
# drawn shapes do.
def via_layers(name, defined):
    if name in defined:
        return defined[name]
    found = re.match(r"VIA(\d)(\d)", name, re.I) or re.match(r"via(\d)_(\d)", name)
    if found:
        low, high = found.groups()
        return ("M" + low, "V" + low, "M" + high)
    return ("via " + name,)


def read_def(path):
    sections = {}
    vias = {}
    components = {}
    shapes = collections.defaultdict(collections.Counter)
    nets = collections.defaultdict(list)
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) >= 2:
                section = words[0]
                sections[section] = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "VIAS":
                joined = " ".join(statement)
                layers = set(re.findall(r"\+ RECT (\w+)", joined))
                found = re.search(r"\+ LAYERS (\w+) (\w+) (\w+)", joined)
                if found:
                    layers |= set(found.groups())
                vias[statement[1]] = tuple(sorted(layers))
            elif section == "COMPONENTS":
                components[statement[1]] = " ".join(statement[2:])
            elif section in ("NETS", "SPECIALNETS"):
                wires(statement, section == "SPECIALNETS", vias, shapes, nets)
            statement = []
    return components, shapes, nets


def wires(statement, special, vias, shapes, nets):
    name = statement[1]
    index = 2
    while index < len(statement):
        word = statement[index]
        index += 1
        if word not in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            continue
        if word == "SHIELD":
            index += 1
        layer = statement[index]
        index += 1
        width = None
        if special and statement[index].isdigit():
            width = statement[index]
            index += 1
        previous = None
        while index < len(statement) and statement[index] not in ("NEW", ";"):
            word = statement[index]
            if word == "+":
                if statement[index + 1] not in ("SHAPE", "MASK", "STYLE"):
                    break
                index += 3
            elif word == "(":
                end = statement.index(")", index)
                values = statement[index + 1:end]
                x = previous[0] if values[0] == "*" else values[0]
                y = previous[1] if values[1] == "*" else values[1]
                point = (x, y)
                if previous is not None:
                    shape = (layer, "wire", width) + tuple(sorted((previous, point)))
                    shapes[layer][shape] += 1
                    nets[name].append(shape)
                previous = point
                index = end + 1
            elif word == "RECT":
                end = statement.index(")", index)
                shape = (layer, "patch", previous, tuple(statement[index + 2:end]))
                shapes[layer][shape] += 1
                nets[name].append(shape)
                index = end + 1
            elif word in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                index += 2
            elif word == "VIRTUAL":
                end = statement.index(")", index)
                previous = tuple(statement[index + 2:end])
                index = end + 1
            elif word == "TAPER":
                index += 1
            else:
                shape = ("via", word, previous)
                for via_layer in via_layers(word, vias):
                    shapes[via_layer][shape] += 1
                nets[name].append(shape)
                index += 1


base_components, base_shapes, base_nets = read_def(arguments.base_def)
final_components, final_shapes, final_nets = read_def(arguments.final_def)


def layer_key(name):
    found = re.match(r"([A-Za-z]+)(\d+)", name)
    return (found.group(1) != "M", int(found.group(2))) if found else (True, 99)


layers = sorted(set(base_shapes) | set(final_shapes), key=layer_key)
layer_rows = []
for layer in layers:
    removed = sum((base_shapes[layer] - final_shapes[layer]).values())
    added = sum((final_shapes[layer] - base_shapes[layer]).values())
    layer_rows.append((layer, sum(base_shapes[layer].values()), added, removed))
changed_layers = [row[0] for row in layer_rows if row[2] or row[3]]

rewired = sorted(name for name in set(base_nets) | set(final_nets)
                 if collections.Counter(base_nets.get(name, [])) != collections.Counter(final_nets.get(name, [])))
moved_cells = sum(1 for name in set(base_components) | set(final_components)
                  if base_components.get(name) != final_components.get(name))


# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
def timing(path):
    rows = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"(SS|TT|FF)\s+(setup|hold)\s+(-?[\d.]+)\s+(\S+)", line)
            if found:
                rows[found.group(1), found.group(2)] = (float(found.group(3)), found.group(4))
    if len(rows) != 6:
        sys.exit("metal report: %s holds %d of the 6 corner checks" % (path, len(rows)))
    return rows


before = timing(arguments.timing_base)
after = timing(arguments.timing)

with open(arguments.logic) as text:
    logic = text.read()
with open(arguments.route) as text:
    route = text.read()

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
spare_table = logic.split("\nSpare cells")[0]
# Timing must close on spares and wires alone, so a negative slack stops
# the stage. The report is then left beside the target as .next.
misses = ["%s %s %.1f ps" % (corner, check, slack) for (corner, check), (slack, _) in sorted(after.items())
          if slack < 0]
with open(arguments.out + ".next", "w") as report:
    report.write("Metal-only ECO of the top: output ReLU on spare cells\n\n")
    report.write(spare_table.rstrip() + "\n\n")
    report.write("Timing, worst slack (ps) by corner\n\n")
    report.write("%-8s %-6s %10s %10s  %s\n" % ("corner", "check", "base", "after", "endpoint after"))
    for corner in ("SS", "TT", "FF"):
        for check in ("setup", "hold"):
            report.write("%-8s %-6s %10.1f %10.1f  %s\n" % (corner, check, before[corner, check][0],
                         after[corner, check][0], after[corner, check][1]))
    report.write("\nRoute\n\n")
    report.write("\n".join(line for line in route.splitlines()[:9]) + "\n\n")
    report.write("Layers against the base DEF (shapes of every net, supplies included)\n\n")
    report.write("%-8s %10s %8s %8s\n" % ("layer", "base", "added", "removed"))
    for layer, count, added, removed in layer_rows:
        report.write("%-8s %10d %8d %8d\n" % (layer, count, added, removed))
    report.write("\n%-40s %s\n" % ("layers that differ (masks to respin)", " ".join(changed_layers) or "none"))
    report.write("%-40s %d\n\n" % ("components placed otherwise", moved_cells))
    report.write("Nets whose wiring changed (%d)\n\n" % len(rewired))
    for name in rewired:
        report.write("  %s\n" % name)
    report.write("\n" + logic[logic.index("Spare cells"):])
print("metal report: %d nets rewired, layers %s, %d components placed otherwise"
      % (len(rewired), " ".join(changed_layers) or "none", moved_cells))
if misses or moved_cells:
    sys.exit("metal report: %s" % ", ".join(misses + (["%d components moved" % moved_cells] if moved_cells else [])))
os.replace(arguments.out + ".next", arguments.out)
