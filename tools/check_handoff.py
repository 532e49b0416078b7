#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_handoff.py       Agreement of one revision's hand-off views
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Nominal conditions of the ASAP7 corners
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
MODES = ("func", "shift")
LEVELS = ("galeras_part", "galeras")
TEST_CONTROLS = ("scan_en", "test_mode")
CASE_VALUE = {"func": "0", "shift": "1"}

failures = []


def check(condition, message):
    print("%s: %s" % ("PASS" if condition else "FAIL", message))
    if not condition:
        failures.append(message)
    return condition


def read(path):
    with open(path) as handle:
        return handle.read()


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def lef_pins(text):
    signals, supplies = set(), set()
    for block in re.split(r"\n\s*PIN ", text)[1:]:
        name = block.split()[0]
        use = re.search(r"USE (\w+)", block.split("END " + name)[0])
        (supplies if use and use.group(1) in ("POWER", "GROUND") else signals).add(name)
    return signals, supplies


def netlist_ports(text, module):
    header = re.search(r"module\s+%s\s*\((.*?)\);(.*?)endmodule" % re.escape(module), text, re.S)
    if header is None:
        return None
    ports = set()
    for direction, low_high, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                                 header.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if low_high:
                high, low = map(int, low_high[1:-1].split(":"))
                for bit in range(min(low, high), max(low, high) + 1):
                    ports.add("%s[%d]" % (name, bit))
            else:
                ports.add(name)
    return ports


def liberty_cell(text):
    library = re.search(r"library\s*\(\s*\"?(\w+)\"?\s*\)", text)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    pins = {}
    for block in re.split(r"\n\s*pin\(\"", text)[1:]:
        name = block.split("\"")[0]
        pins[name] = block
    return {
        "library": library.group(1) if library else None,
        "voltage": float(voltage.group(1)) if voltage else None,
        "temperature": float(temperature.group(1)) if temperature else None,
        "pins": pins,
    }


def clock_insertion(pin_text):
    match = re.search(r"timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-\d.eE]+)\"\)",
                      pin_text)
    return float(match.group(1)) if match else None


def sdc_clocks(text):
    clocks = {}
    for period, port in re.findall(r"^create_clock\s.*?-period\s+([\d.]+)\s+\[get_ports \{(\S+)\}\]", text, re.M):
        clocks[port] = float(period)
    return clocks


def sdc_cases(text):
    return dict((port, value) for value, port in
                re.findall(r"^set_case_analysis\s+(\S+)\s+\[get_ports \{(\S+)\}\]", text, re.M))


def limit_periods(level):
    # period_ns of each clock and mode, from the locked limits
    with open(os.path.join(ROOT, "signoff", level + ".limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)
    periods = {}
    for entry in limits.get("timing", {}).get("clock", []):
        for name in entry["name"]:
            for mode in entry.get("modes", MODES):
                periods[(name, mode)] = 1000.0 * entry["period_ns"]
    return periods


# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------
def check_level(folder, level):
    views = [level + ".gds", level + ".lef", level + ".v", level + ".spef"]
    views += ["%s_%s.lib" % (level, corner) for corner in CORNERS]
    views += ["%s_%s.sdc" % (level, mode) for mode in MODES]
    missing = [view for view in views
               if not os.path.isfile(os.path.join(folder, view)) or os.path.getsize(os.path.join(folder, view)) == 0]
    if not check(not missing, "%s: every view present%s" % (level, ", missing " + " ".join(missing) if missing else "")):
        return

    signals, supplies = lef_pins(read(os.path.join(folder, level + ".lef")))
    check(bool(supplies), "%s: LEF has supply pins (%s)" % (level, " ".join(sorted(supplies)) or "none"))

    ports = netlist_ports(read(os.path.join(folder, level + ".v")), level)
    if check(ports is not None, "%s: netlist has module %s" % (level, level)):
        differ = sorted(signals ^ ports)
        check(not differ, "%s: LEF pins and netlist ports agree (%d)%s" % (
            level, len(signals), ", differ: " + " ".join(differ[:6]) if differ else ""))

    # Each corner's view carries its own conditions and the pins of the LEF,
    # and the clock insertion falls from SS to TT to FF. A view written with
    # several corners loaded gets the slow corner's delays at the fast one.
    insertions = {}
    for corner, (voltage, temperature) in CORNERS.items():
        cell = liberty_cell(read(os.path.join(folder, "%s_%s.lib" % (level, corner))))
        check(cell["library"] == "%s_%s" % (level, corner) and cell["voltage"] == voltage
              and cell["temperature"] == temperature,
              "%s %s: library %s at %s V, %s C" % (level, corner, cell["library"], cell["voltage"], cell["temperature"]))
        pins = set(cell["pins"]) - supplies
        differ = sorted(signals ^ pins)
        check(not differ, "%s %s: Liberty pins and LEF pins agree (%d)%s" % (
            level, corner, len(pins), ", differ: " + " ".join(differ[:6]) if differ else ""))
        for name, text in cell["pins"].items():
            if re.search(r"clock\s*:\s*true", text.split("timing()")[0]):
                insertions.setdefault(name, {})[corner] = clock_insertion(text)
    check(bool(insertions), "%s: Liberty clock pins %s" % (level, " ".join(sorted(insertions)) or "none"))
    for clock, values in sorted(insertions.items()):
        ordered = all(values.get(corner) is not None for corner in CORNERS) and \
            values["SS"] > values["TT"] > values["FF"]
        check(ordered, "%s: %s insertion SS > TT > FF (%s)" % (
            level, clock, ", ".join("%s %s" % (corner, values.get(corner)) for corner in CORNERS)))

    # Each mode's SDC defines every Liberty clock at the period of the limits
    # and holds both test controls at the mode's value.
    periods = limit_periods(level)
    for mode in MODES:
        text = read(os.path.join(folder, "%s_%s.sdc" % (level, mode)))
        clocks = sdc_clocks(text)
        for clock in sorted(insertions):
            expected = periods.get((clock, mode))
            check(expected is not None and clocks.get(clock) == expected,
                  "%s %s: %s period %s ps (limits %s ps)" % (level, mode, clock, clocks.get(clock), expected))
        cases = sdc_cases(text)
        check(all(cases.get(port) == CASE_VALUE[mode] for port in TEST_CONTROLS),
              "%s %s: test controls held at %s (%s)" % (
                  level, mode, CASE_VALUE[mode], ", ".join("%s %s" % (port, cases.get(port)) for port in TEST_CONTROLS)))


# ------------------------------------------------------------------------------
# Revision
# ------------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("folder", help="build/handoff/REVISION")
arguments = parser.parse_args()

for level in LEVELS:
    check_level(os.path.join(arguments.folder, level), level)

if failures:
    print("check_handoff: FAIL, %d of the checks above" % len(failures))
    sys.exit(1)
print("check_handoff: PASS")
