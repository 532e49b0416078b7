#!/usr/bin/env python3
"""Compare the power grid and the macro placements of two DEF files.

The functional ECO keeps the partition's floorplan, macros and power grid as
routed in the base revision. Sign-off's frozen check holds ports, pins, pin
order, outline and clock tree, and its moved-cell count bounds placement, but
it has no item for the supply nets' own wiring. This check stands beside it:

  * every special wire and via of each supply net (USE POWER or GROUND in
    SPECIALNETS), shape by shape, as an unordered set of wiring statements;
  * the definition of every via that those nets use (VIAS section);
  * the placement (status, location, orientation) of every component whose
    master matches --macro, and their count;
  * the DEF units and the die area, without which the coordinates mean
    nothing.

The pins that the supply nets connect are not compared: cells that the ECO
adds join the supply nets. Anything that cannot be read fails: a missing
file or section, a file with no supply net or no wiring, a statement that
does not end, or no macro of the named master.

The last line is 'PASS: ...' or 'FAIL: ...'; the exit code is 0 only on PASS.
"""
import argparse
import collections
import fnmatch
import os
import re
import sys

ROUTE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "SHIELD")


class DefError(Exception):
    pass


def statements(text, section):
    """Return the ';'-terminated statements of a DEF section, whitespace
    collapsed, or raise when the section is missing or does not end."""
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (section, section), text, re.S | re.M)
    if not match:
        raise DefError("no complete %s section" % section)
    body = match.group(1)
    items = [" ".join(part.split()) for part in body.split(";")]
    if items and items[-1]:
        raise DefError("%s section ends inside a statement" % section)
    return [item for item in items if item]


def header_line(text, keyword):
    match = re.search(r"^\s*(%s\b[^;]*;)" % keyword, text, re.M)
    if not match:
        raise DefError("no %s statement" % keyword)
    return " ".join(match.group(1).split())


def split_net(statement):
    """Split one SPECIALNETS statement into its name, attributes and wiring
    statements. Each wiring statement starts at '+ ROUTED' (and the like) or
    at 'NEW', and runs to the next of them or to the next attribute."""
    tokens = statement.split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError("unreadable special net statement: %s" % statement[:80])
    name = tokens[1]
    position = 2
    # Connections: ( instance pin ) groups, not compared
    while position < len(tokens) and tokens[position] == "(":
        try:
            position = tokens.index(")", position) + 1
        except ValueError:
            raise DefError("unterminated connection in special net %s" % name)
    attributes = []
    wires = []
    current = None
    while position < len(tokens):
        token = tokens[position]
        if token == "+" and position + 1 < len(tokens) and tokens[position + 1] in ROUTE_KEYWORDS:
            current = [tokens[position + 1]]
            wires.append(current)
            position += 2
            continue
        if token == "NEW":
            if current is None:
                raise DefError("NEW before any wiring in special net %s" % name)
            current = ["NEW"]
            wires.append(current)
            position += 1
            continue
        if token == "+" and position + 1 < len(tokens) and tokens[position + 1] in ("SHAPE", "MASK", "STYLE"):
            # belongs to the wiring statement in progress
            if current is None:
                raise DefError("+ %s outside wiring in special net %s" % (tokens[position + 1], name))
            current.extend(tokens[position:position + 3])
            position += 3
            continue
        if token == "+":
            # a net attribute (USE, SOURCE, WEIGHT, ...) ends the wiring
            current = None
            end = position + 1
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            attributes.append(" ".join(tokens[position:end]))
            position = end
            continue
        if current is None:
            raise DefError("unparsed token '%s' in special net %s" % (token, name))
        current.append(token)
        position += 1
    # The first statement of each wiring group is written 'ROUTED layer ...'
    # and the others 'NEW layer ...': compare them all without that word.
    shapes = [" ".join(wire[1:]) for wire in wires]
    return name, attributes, shapes


def via_names(shape):
    """Names of vias in a wiring statement: a token after the last point."""
    tokens = shape.split()
    names = []
    last_paren = max((i for i, t in enumerate(tokens) if t == ")"), default=None)
    if last_paren is not None:
        for token in tokens[last_paren + 1:]:
            if re.match(r"^[A-Za-z_]", token) and token not in ("DO", "BY", "STEP"):
                names.append(token)
    return names


def read(path, macro):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DefError("cannot read %s: %s" % (path, error))
    result = {"units": header_line(text, "UNITS DISTANCE MICRONS"), "die": header_line(text, "DIEAREA")}

    nets = {}
    for statement in statements(text, "SPECIALNETS"):
        name, attributes, shapes = split_net(statement)
        use = [a for a in attributes if a.startswith("+ USE ")]
        if use and use[0].split()[2] in ("POWER", "GROUND"):
            if name in nets:
                raise DefError("supply net %s listed twice" % name)
            nets[name] = (sorted(attributes), collections.Counter(shapes))
    if not nets:
        raise DefError("no supply net (USE POWER or GROUND) in SPECIALNETS")
    for name, (_, shapes) in nets.items():
        if not shapes:
            raise DefError("supply net %s has no wiring" % name)
    result["nets"] = nets

    vias = {}
    if re.search(r"^\s*VIAS\s+\d+\s*;", text, re.M):
        for statement in statements(text, "VIAS"):
            tokens = statement.split()
            if len(tokens) < 2 or tokens[0] != "-":
                raise DefError("unreadable via statement: %s" % statement[:80])
            vias[tokens[1]] = " ".join(tokens[2:])
    used = set()
    for _, shapes in nets.values():
        for shape in shapes:
            used.update(via_names(shape))
    # Vias of the technology are defined there, and are the same for both
    # files; only the design's own via definitions are compared.
    result["vias"] = {name: vias[name] for name in used if name in vias}

    macros = {}
    for statement in statements(text, "COMPONENTS"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            raise DefError("unreadable component statement: %s" % statement[:80])
        if fnmatch.fnmatchcase(tokens[2], macro):
            placement = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)( \( -?\d+ -?\d+ \) \S+)?", statement)
            macros[tokens[1]] = "%s %s" % (tokens[2], placement.group(0) if placement else "no placement")
    if not macros:
        raise DefError("no component of master %s" % macro)
    result["macros"] = macros
    return result


def compare(base, eco, limit):
    lines = []
    failures = 0

    def fail(text):
        nonlocal failures
        failures += 1
        if failures <= limit:
            lines.append("  differs: " + text)

    for key in ("units", "die"):
        if base[key] != eco[key]:
            fail("%s: %s / %s" % (key, base[key], eco[key]))

    shape_count = 0
    for name in sorted(set(base["nets"]) | set(eco["nets"])):
        if name not in eco["nets"] or name not in base["nets"]:
            fail("supply net %s is in one file only" % name)
            continue
        base_attrs, base_shapes = base["nets"][name]
        eco_attrs, eco_shapes = eco["nets"][name]
        if base_attrs != eco_attrs:
            fail("net %s attributes: %s / %s" % (name, base_attrs, eco_attrs))
        shape_count += sum(base_shapes.values())
        for shape, count in (base_shapes - eco_shapes).items():
            fail("net %s: base shape missing in ECO (x%d): %s" % (name, count, shape))
        for shape, count in (eco_shapes - base_shapes).items():
            fail("net %s: ECO shape not in base (x%d): %s" % (name, count, shape))
        lines.append("  net %-6s %7d wiring statements in base, %7d in ECO" %
                     (name, sum(base_shapes.values()), sum(eco_shapes.values())))

    for name in sorted(set(base["vias"]) | set(eco["vias"])):
        if base["vias"].get(name) != eco["vias"].get(name):
            fail("via definition %s: %s / %s" % (name, base["vias"].get(name), eco["vias"].get(name)))
    lines.append("  design via definitions used by the supply nets: %d in base, %d in ECO" %
                 (len(base["vias"]), len(eco["vias"])))

    for name in sorted(set(base["macros"]) | set(eco["macros"])):
        if base["macros"].get(name) != eco["macros"].get(name):
            fail("macro %s: %s / %s" % (name, base["macros"].get(name), eco["macros"].get(name)))
    for name in sorted(base["macros"]):
        lines.append("  macro %s: %s" % (name, base["macros"][name]))
    if failures > limit:
        lines.append("  ... %d more differences" % (failures - limit))
    return failures, shape_count, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--macro", required=True, help="master name (glob) of the macros whose placement is held")
    parser.add_argument("--macros", type=int, help="number of such macros expected in each file")
    parser.add_argument("--limit", type=int, default=20, help="differences listed in full")
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("eco", help="DEF of the ECO revision")
    args = parser.parse_args()

    print("Power grid and macro placement: %s against %s" % (os.path.relpath(args.eco), os.path.relpath(args.base)))
    try:
        base = read(args.base, args.macro)
        eco = read(args.eco, args.macro)
    except DefError as error:
        print("FAIL: %s" % error)
        return 1
    failures, shapes, lines = compare(base, eco, args.limit)
    print("\n".join(lines))
    for label, data in (("base", base), ("ECO", eco)):
        if args.macros is not None and len(data["macros"]) != args.macros:
            print("FAIL: %d macros of master %s in the %s file, %d expected" %
                  (len(data["macros"]), args.macro, label, args.macros))
            return 1
    if failures:
        print("FAIL: %d differences in the supply nets' wiring, their vias or the %d %s placements" %
              (failures, len(base["macros"]), args.macro))
        return 1
    print("PASS: supply nets %s: %d special wires and vias the same, shape by shape; %d %s placements the same" %
          (", ".join(sorted(base["nets"])), shapes, len(base["macros"]), args.macro))
    return 0


if __name__ == "__main__":
    sys.exit(main())
