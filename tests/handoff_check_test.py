#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_check_test.py  Hand-off view check on good and damaged views
# ------------------------------------------------------------------------------

import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "tools", "check_handoff.py")

CORNERS = {"SS": (0.63, 100.0, 1.0), "TT": (0.70, 25.0, 0.75), "FF": (0.77, 0.0, 0.6)}
CLOCKS = {"galeras_part": {"clk": (943, 10000)}, "galeras": {"clk": (943, 10000), "hclk": (2500, 10000)}}

results = []


# ------------------------------------------------------------------------------
# Small views of both levels
# ------------------------------------------------------------------------------
def ports(level):
    return sorted(CLOCKS[level]) + ["scan_en", "test_mode", "data[0]", "data[1]", "result"]


def lef(level, drop=None):
    lines = ["MACRO %s" % level, "  CLASS BLOCK ;", "  SIZE 10 BY 10 ;"]
    for name in ports(level) + ["VDD", "VSS"]:
        if name == drop:
            continue
        use = {"VDD": "POWER", "VSS": "GROUND"}.get(name, "SIGNAL")
        lines += ["  PIN %s" % name, "    USE %s ;" % use, "    PORT", "      LAYER M5 ;",
                  "        RECT 0 0 0.024 0.192 ;", "    END", "  END %s" % name]
    lines += ["END %s" % level, "END LIBRARY"]
    return "\n".join(lines) + "\n"


def netlist(level):
    return "\n".join([
        "module %s (%s, data, result);" % (level, ", ".join(sorted(CLOCKS[level]) + ["scan_en", "test_mode"])),
        *[" input %s;" % name for name in sorted(CLOCKS[level]) + ["scan_en", "test_mode"]],
        " input [1:0] data;",
        " output result;",
        "endmodule",
    ]) + "\n"


def liberty(level, corner, conditions=None, scale=None):
    voltage, temperature, factor = conditions or CORNERS[corner]
    factor = scale if scale is not None else factor
    lines = ["library (%s_%s) {" % (level, corner), "  time_unit : \"1ps\";",
             "  nom_temperature : %s;" % temperature, "  nom_voltage : %s;" % voltage,
             "  cell (\"%s\") {" % level]
    for name in ports(level) + ["VDD", "VSS"]:
        lines.append("    pin(\"%s\") {" % name)
        if name in CLOCKS[level]:
            lines += ["      clock : true;", "      timing() {", "        timing_type : max_clock_tree_path;",
                      "        cell_rise(scalar) {", "          values(\"%.5f\");" % (300.0 * factor),
                      "        }", "      }"]
        lines.append("    }")
    lines += ["  }", "}"]
    return "\n".join(lines) + "\n"


def sdc(level, mode, period_mode=None):
    lines = ["current_design %s" % level]
    for clock, periods in sorted(CLOCKS[level].items()):
        period = periods[(period_mode or mode) == "shift"]
        lines.append("create_clock -name %s -period %.3f [get_ports {%s}]" % (clock, period, clock))
    value = "1" if mode == "shift" else "0"
    lines += ["set_case_analysis %s [get_ports {scan_en}]" % value,
              "set_case_analysis %s [get_ports {test_mode}]" % value]
    return "\n".join(lines) + "\n"


def write_revision(folder):
    for level in CLOCKS:
        path = os.path.join(folder, level)
        os.makedirs(path)
        files = {level + ".gds": "layout\n", level + ".spef": "*SPEF\n", level + ".lef": lef(level),
                 level + ".v": netlist(level)}
        for corner in CORNERS:
            files["%s_%s.lib" % (level, corner)] = liberty(level, corner)
        for mode in ("func", "shift"):
            files["%s_%s.sdc" % (level, mode)] = sdc(level, mode)
        for name, text in files.items():
            with open(os.path.join(path, name), "w") as handle:
                handle.write(text)


def replace(folder, level, name, text):
    with open(os.path.join(folder, level, name), "w") as handle:
        handle.write(text)


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
def expect(name, damage, passes, pattern=None):
    # A damaged case holds when the check fails and names the fault
    folder = tempfile.mkdtemp(prefix="handoff_")
    try:
        write_revision(folder)
        if damage:
            damage(folder)
        result = subprocess.run([sys.executable, CHECK, folder], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=60)
    finally:
        shutil.rmtree(folder)
    output = result.stdout
    held = (result.returncode == 0) == passes and (pattern is None or re.search(pattern, output, re.M) is not None)
    last = output.strip().splitlines()[-1] if output.strip() else "no output"
    results.append(held)
    print("%s: %s (exit %d, %s)" % ("ok  " if held else "BAD ", name, result.returncode, last))
    if not held:
        print(output)


expect("good views", None, True)
expect("FF view written at the slow corner",
       lambda folder: replace(folder, "galeras_part", "galeras_part_FF.lib",
                              liberty("galeras_part", "FF", conditions=CORNERS["SS"])),
       False, r"^FAIL: galeras_part FF: library")
expect("FF view with the slow clock insertion",
       lambda folder: replace(folder, "galeras", "galeras_FF.lib", liberty("galeras", "FF", scale=1.0)),
       False, r"^FAIL: galeras: clk insertion SS > TT > FF")
expect("pin missing from the abstract",
       lambda folder: replace(folder, "galeras", "galeras.lef", lef("galeras", drop="data[1]")),
       False, r"^FAIL: galeras: LEF pins and netlist ports agree .*data\[1\]")
expect("shift SDC at the functional period",
       lambda folder: replace(folder, "galeras", "galeras_shift.sdc", sdc("galeras", "shift", period_mode="func")),
       False, r"^FAIL: galeras shift: clk period 943.0 ps")
expect("missing SPEF",
       lambda folder: os.remove(os.path.join(folder, "galeras_part", "galeras_part.spef")),
       False, r"^FAIL: galeras_part: every view present, missing galeras_part.spef")

passed = sum(results)
print("%d passed, %d failed" % (passed, len(results) - passed))
sys.exit(0 if passed == len(results) else 1)
