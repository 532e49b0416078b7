#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# memgen_test.py  Memory generator views and models test
# -----------------------------------------------------------------------------

import argparse
import importlib.util
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BANK = "sram2p_128x64_bm"

# Expected pin edge of the accumulator bank, from the bottom of the left edge
EXPECTED_ORDER = (
    ["rd_out[%d]" % bit for bit in range(64)]
    + ["rd_addr_in[%d]" % bit for bit in range(7)]
    + ["rd_ce_in", "clk", "wr_ce_in"]
    + ["wr_addr_in[%d]" % bit for bit in range(7)]
    + ["wd_in[%d]" % bit for bit in range(64)]
    + ["wmask_in[%d]" % bit for bit in range(64)]
)
EXPECTED_PORTS = {
    "clk":        ("input",  1),
    "rd_ce_in":   ("input",  1),
    "rd_addr_in": ("input",  7),
    "rd_out":     ("output", 64),
    "wr_ce_in":   ("input",  1),
    "wr_addr_in": ("input",  7),
    "wd_in":      ("input",  64),
    "wmask_in":   ("input",  64),
}
READ_PORTS  = ("rd_ce_in", "rd_addr_in", "rd_out")
WRITE_PORTS = ("wr_ce_in", "wr_addr_in", "wd_in", "wmask_in")

SIZE_NM        = (16720, 32400)
SPLIT_NM       = 10400
PITCH_NM       = 144
EDGE_NM        = 30100
EDGE_TOLERANCE = 50
KIT_AREA       = 343.985

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def nm(text):
    return int(round(float(text) * 1000))


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lef(path):
    text = open(path).read()
    macro = {"pins": [], "size": None, "class": None, "supplies": set()}
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if size:
        macro["size"] = (nm(size.group(1)), nm(size.group(2)))
    block = re.search(r"^\s*CLASS\s+(\S+)\s*;", text, re.M)
    if block:
        macro["class"] = block.group(1)

    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        use = use.group(1) if use else "SIGNAL"
        if use in ("POWER", "GROUND"):
            macro["supplies"].add(name)
            continue
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        layers = re.findall(r"LAYER\s+(\S+)\s*;", body)
        rects = [tuple(nm(value) for value in found)
                 for found in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)]
        macro["pins"].append({
            "name": name,
            "direction": direction.group(1).lower() if direction else None,
            "layers": layers,
            "rects": rects,
        })
    return macro


def lef_ports(macro):
    ports = {}
    for pin in macro["pins"]:
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        direction, width = ports.get(base, (pin["direction"], 0))
        ports[base] = (direction, width + 1)
    return ports


def read_lib(path):
    text = open(path).read()
    widths = {name: int(width) for name, width in
              re.findall(r"type\s*\(\s*(\w+)\s*\)\s*{[^}]*?bit_width\s*:\s*(\d+)", text)}
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
    area = re.search(r"area\s*:\s*([\d.]+)", text)
    ports = {}
    for kind, name in re.findall(r"^\s*(pin|bus)\s*\(\s*(\w+)\s*\)\s*{", text, re.M):
        start = re.search(r"^\s*%s\s*\(\s*%s\s*\)\s*{" % (kind, name), text, re.M).end()
        body = text[start:start + 4000]
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        width = 1
        if kind == "bus":
            width = widths.get(re.search(r"bus_type\s*:\s*(\w+)", body).group(1), 0)
        ports[name] = (direction, width)
    return {
        "cell": cell.group(1) if cell else None,
        "area": float(area.group(1)) if area else None,
        "ports": ports,
    }


def read_verilog_ports(path):
    text = re.sub(r"//.*", "", open(path).read())
    module = re.search(r"module\s+(\w+)", text)
    ports = {}
    declaration = r"\b(input|output)\s+(?:wire|reg)?\s*(?:\[\s*(\w+)\s*(?:-\s*1)?\s*:\s*0\s*\])?\s*(\w+)"
    parameters = dict(re.findall(r"parameter\s+(\w+)\s*=\s*(\d+)", text))
    for direction, high, name in re.findall(declaration, text):
        width = 1
        if high:
            if high.isdigit():
                width = int(high) + 1
            else:
                width = int(parameters[high])
        ports[name] = (direction, width)
    return (module.group(1) if module else None), ports


def read_m4_tracks():
    flow = os.environ.get("FLOW_HOME")
    path = os.path.join(flow or "", "platforms", "asap7", "openRoad", "make_tracks.tcl")
    if not check(flow and os.path.isfile(path), "platform track file not found: %s" % path):
        return None
    for line in open(path):
        fields = line.split()
        if fields[:2] == ["make_tracks", "M4"]:
            values = dict(zip(fields[2::2], fields[3::2]))
            return nm(values["-y_offset"]), nm(values["-y_pitch"])
    check(False, "no M4 tracks in %s" % path)
    return None


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_lef(path):
    macro = read_lef(path)
    pins = macro["pins"]
    check(macro["class"] == "BLOCK", "LEF class is %s, not BLOCK" % macro["class"])
    check(macro["size"] == SIZE_NM, "LEF size %s, expected %s nm" % (macro["size"], SIZE_NM))
    check(macro["supplies"] == {"VDD", "VSS"}, "LEF supply pins %s" % sorted(macro["supplies"]))
    if not check(len(pins) == len(EXPECTED_ORDER),
                 "LEF has %d signal pins, expected %d" % (len(pins), len(EXPECTED_ORDER))):
        return macro

    # One M4 rectangle on the left edge for each pin
    for pin in pins:
        check(pin["layers"] == ["M4"] and len(pin["rects"]) == 1,
              "pin %s is not one M4 rectangle" % pin["name"])
        x0, y0, x1, y1 = pin["rects"][0]
        check(x0 == 0, "pin %s is not on the left edge (x %d nm)" % (pin["name"], x0))
        check(0 <= y0 < y1 <= SIZE_NM[1], "pin %s lies outside the outline" % pin["name"])
    placed = sorted(pins, key=lambda pin: pin["rects"][0][1])
    centres = [(pin["rects"][0][1] + pin["rects"][0][3]) // 2 for pin in placed]

    # Order, pitch and edge length
    order = [pin["name"] for pin in placed]
    for slot, (found, expected) in enumerate(zip(order, EXPECTED_ORDER)):
        if not check(found == expected, "pin slot %d holds %s, expected %s" % (slot, found, expected)):
            break
    steps = sorted({upper - lower for lower, upper in zip(centres, centres[1:])})
    check(steps == [PITCH_NM], "pin pitch %s nm, expected %d" % (steps, PITCH_NM))
    edge = centres[-1] - centres[0] + PITCH_NM
    check(abs(edge - EDGE_NM) <= EDGE_TOLERANCE, "pin edge %d nm, expected about %d" % (edge, EDGE_NM))

    # Read port low, write port and mask high
    for pin in placed:
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        _, y0, _, y1 = pin["rects"][0]
        if base in READ_PORTS:
            check(y1 <= SPLIT_NM, "read pin %s reaches %d nm, above the split" % (pin["name"], y1))
        if base in WRITE_PORTS:
            check(y0 >= SPLIT_NM, "write pin %s starts at %d nm, below the split" % (pin["name"], y0))

    # Track grid
    tracks = read_m4_tracks()
    if tracks:
        offset, pitch = tracks
        off_grid = [pin["name"] for pin, centre in zip(placed, centres) if (centre - offset) % pitch]
        check(not off_grid, "pins off the M4 tracks: %s" % " ".join(off_grid[:8]))
    return macro


def check_agreement(macro, lib_path, model_path):
    lef = lef_ports(macro)
    lib = read_lib(lib_path)
    module, model = read_verilog_ports(model_path)
    check(lib["cell"] == BANK, "Liberty cell is %s" % lib["cell"])
    check(module == BANK, "model module is %s" % module)
    check(lib["area"] is not None and abs(lib["area"] - 1.5 * KIT_AREA) < 0.01,
          "Liberty area %s, expected %.3f" % (lib["area"], 1.5 * KIT_AREA))
    for name, view in (("LEF", lef), ("Liberty", lib["ports"]), ("model", model)):
        check(view == EXPECTED_PORTS, "%s ports differ: %s" % (name, sorted(set(view.items()) ^
                                                                        set(EXPECTED_PORTS.items()))))


def check_kit_models(model_folder):
    flow = os.environ.get("FLOW_HOME", "")
    for name in ("fakeram_256x128", "fakeram_256x64"):
        kit = os.path.join(flow, "platforms", "asap7", "verilog", name + ".v")
        ours = os.path.join(model_folder, name + ".v")
        if not check(os.path.isfile(kit), "kit model not found: %s" % kit):
            continue
        kit_module, kit_ports = read_verilog_ports(kit)
        module, ports = read_verilog_ports(ours)
        check(module == kit_module == name, "%s: module name %s" % (ours, module))
        check(ports == kit_ports, "%s: ports differ from the kit: %s" % (ours, sorted(set(ports.items()) ^
                                                                                   set(kit_ports.items()))))
        body = re.sub(r"//.*", "", open(ours).read())
        check("|" not in body, "%s: a write still ORs into the word" % ours)
        check("$" not in body, "%s: holds a system task" % ours)


def check_regeneration(committed):
    spec = importlib.util.spec_from_file_location("memgen", os.path.join(ROOT, "tools", "memgen.py"))
    memgen = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(memgen)
    scratch = tempfile.mkdtemp(prefix="memgen_")
    try:
        result = subprocess.run([sys.executable, os.path.join(ROOT, "tools", "memgen.py"), "--out", scratch],
                                capture_output=True, text=True)
        check(result.returncode == 0, "memgen.py failed: %s" % result.stderr.strip())
        for relative in sorted(memgen.outputs()):
            fresh = os.path.join(scratch, relative)
            kept = os.path.join(committed, relative)
            if not check(os.path.isfile(kept), "committed file missing: %s" % relative):
                continue
            if check(os.path.isfile(fresh), "generator did not write %s" % relative):
                check(open(fresh).read() == open(kept).read(), "%s differs from a fresh generation" % relative)
    finally:
        shutil.rmtree(scratch)


def check_tools(lib_path):
    script = tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False)
    script.write("read_liberty %s\nreport_lib_cell %s\n" % (lib_path, BANK))
    script.close()
    commands = [
        ("sta", ["sta", "-no_init", "-exit", script.name]),
        ("yosys", ["yosys", "-p", "read_liberty -lib %s" % lib_path]),
    ]
    try:
        for tool, command in commands:
            if not check(shutil.which(tool), "%s not found" % tool):
                continue
            result = subprocess.run(command, capture_output=True, text=True, timeout=120)
            log = result.stdout + result.stderr
            problems = [line for line in log.splitlines() if re.search(r"\b(error|warning)\b", line, re.I)]
            check(result.returncode == 0 and not problems,
                  "%s does not read %s cleanly: %s" % (tool, lib_path, "; ".join(problems[:3]) or result.returncode))
    finally:
        os.unlink(script.name)


def main():
    parser = argparse.ArgumentParser(description="Check the memory generator and its committed views.")
    parser.add_argument("--lef", default=os.path.join(ROOT, "views", BANK + ".lef"))
    parser.add_argument("--lib", default=os.path.join(ROOT, "views", BANK + ".lib"))
    parser.add_argument("--model", default=os.path.join(ROOT, "models", BANK + ".v"))
    arguments = parser.parse_args()

    for path in (arguments.lef, arguments.lib, arguments.model):
        if not check(os.path.isfile(path), "file not found: %s" % path):
            break
    else:
        macro = check_lef(arguments.lef)
        check_agreement(macro, arguments.lib, arguments.model)
        check_tools(arguments.lib)
    check_kit_models(os.path.join(ROOT, "models"))
    check_regeneration(ROOT)

    for message in failures:
        print("FAIL: %s" % message)
    print("memgen_test: %s (%d failures)" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
