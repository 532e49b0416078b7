#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_x_sim.py         Four-state reset and tile simulation in Icarus
# ------------------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BENCH            = "tests/reset_x_tb.sv"
CLOCK_GATE_MODEL = "models/ICGx1_ASAP7_75t_R.v"
TILES            = 2

# File list of each revision's RTL. The ECO and metal-only lists name the
# patched copies that make eco-rtl and make metal-rtl write under build/.
DESIGNS = {"base": "designs/galeras.json", "eco": "designs/galeras_eco.json", "metal": "designs/galeras_metal.json"}


def main():
    parser = argparse.ArgumentParser(description="Four-state reset and tile simulation of galeras")
    parser.add_argument("--revision", choices=sorted(DESIGNS), default="base")
    parser.add_argument("--design", help="file list (default the revision's designs/*.json)")
    parser.add_argument("--work", help="default build/checks/xsim, or xsim_REVISION for a revision")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="passed to the bench: skip_reset, x_input=ld_data, flip_pixel (and revision=, "
                             "which --revision sets)")
    parser.add_argument("--define", action="append", default=[],
                        help="bench fault: XSIM_KERNEL_ROUNDED")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    revision = arguments.revision
    design = arguments.design or DESIGNS[revision]
    print("X simulation of the %s revision, RTL of %s" % (revision, design))
    plusargs = list(arguments.plusarg)
    if revision != "base":
        plusargs.append("revision=" + revision)
    scope = "" if revision == "base" else ", %s revision" % revision

    work = os.path.join(ROOT, arguments.work or ("build/checks/xsim" if revision == "base" else
                                                 "build/checks/xsim_" + revision))
    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, "reset_x.vvp")
    log = os.path.join(work, "simulate.log")

    # Sources
    try:
        with open(os.path.join(ROOT, design)) as text:
            files = json.load(text)["files"]
    except (OSError, ValueError, KeyError) as error:
        print("FAIL: X simulation%s could not run: no file list in %s (%s)" % (scope, design, error))
        return 1
    sources = files + [CLOCK_GATE_MODEL, BENCH]
    missing = [path for path in sources if not os.path.isfile(os.path.join(ROOT, path))]
    if missing:
        print("FAIL: X simulation%s could not run: missing %s" % (scope, " ".join(missing)))
        return 1

    # Compile and run
    commands = [
        (["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb"] + ["-D" + name for name in arguments.define]
         + sources, os.path.join(work, "compile.log")),
        (["vvp", "-n", image] + ["+" + plusarg for plusarg in plusargs], log),
    ]
    for command, command_log in commands:
        try:
            with open(command_log, "w") as output:
                result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout)
        except FileNotFoundError:
            print("FAIL: X simulation%s could not run: %s is not installed" % (scope, command[0]))
            return 1
        except subprocess.TimeoutExpired:
            print("FAIL: X simulation%s could not run: %s timed out after %d s" % (
                scope, command[0], arguments.timeout))
            return 1
        if result.returncode != 0:
            with open(command_log) as output:
                tail = output.read().splitlines()[-10:]
            print("FAIL: X simulation%s could not run: %s exited with %d (%s)\n  %s" % (
                scope, command[0], result.returncode, os.path.relpath(command_log, ROOT), "\n  ".join(tail)))
            return 1

    # Verdict
    with open(log) as output:
        lines = [line.rstrip() for line in output if line.startswith("XSIM")]
    for line in lines:
        print(line)
    errors = [line for line in lines if line.startswith("XSIM ERROR")]
    counts = [line.split()[2] for line in lines if line.startswith("XSIM FAIL:")]
    error_count = int(counts[0]) if counts and counts[0].isdigit() else len(errors)
    tiles = [line for line in lines if line.startswith("XSIM tile")]
    passed = "XSIM PASS" in lines
    if revision != "base" and not any(line.startswith("XSIM revision %s:" % revision) for line in lines):
        print("FAIL: X simulation%s, the bench did not take +revision=%s (log %s)" % (
            scope, revision, os.path.relpath(log, ROOT)))
        return 1
    if passed and not errors and len(tiles) == TILES:
        print("PASS: no control output X after reset, no st_data or drained word X while valid, "
              "every beat equal to its record (%d tiles%s)" % (TILES, scope))
        return 0
    if not errors and not passed:
        print("FAIL: the X simulation%s gave no verdict (log %s)" % (scope, os.path.relpath(log, ROOT)))
    else:
        print("FAIL: X simulation%s, %d errors, %d of %d tiles completed" % (scope, error_count, len(tiles), TILES))
    return 1


if __name__ == "__main__":
    sys.exit(main())
