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


def main():
    parser = argparse.ArgumentParser(description="Four-state reset and tile simulation of galeras")
    parser.add_argument("--design", default="designs/galeras.json")
    parser.add_argument("--work", default="build/checks/xsim")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="passed to the bench: skip_reset, x_input=ld_data, flip_pixel")
    parser.add_argument("--define", action="append", default=[],
                        help="bench fault: XSIM_KERNEL_ROUNDED")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, "reset_x.vvp")
    log = os.path.join(work, "simulate.log")

    # Sources
    try:
        with open(os.path.join(ROOT, arguments.design)) as text:
            files = json.load(text)["files"]
    except (OSError, ValueError, KeyError) as error:
        print("FAIL: X simulation could not run: no file list in %s (%s)" % (arguments.design, error))
        return 1
    sources = files + [CLOCK_GATE_MODEL, BENCH]
    missing = [path for path in sources if not os.path.isfile(os.path.join(ROOT, path))]
    if missing:
        print("FAIL: X simulation could not run: missing %s" % " ".join(missing))
        return 1

    # Compile and run
    commands = [
        (["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb"] + ["-D" + name for name in arguments.define]
         + sources, os.path.join(work, "compile.log")),
        (["vvp", "-n", image] + ["+" + plusarg for plusarg in arguments.plusarg], log),
    ]
    for command, command_log in commands:
        try:
            with open(command_log, "w") as output:
                result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout)
        except FileNotFoundError:
            print("FAIL: X simulation could not run: %s is not installed" % command[0])
            return 1
        except subprocess.TimeoutExpired:
            print("FAIL: X simulation could not run: %s timed out after %d s" % (command[0], arguments.timeout))
            return 1
        if result.returncode != 0:
            with open(command_log) as output:
                tail = output.read().splitlines()[-10:]
            print("FAIL: X simulation could not run: %s exited with %d (%s)\n  %s" % (
                command[0], result.returncode, os.path.relpath(command_log, ROOT), "\n  ".join(tail)))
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
    if passed and not errors and len(tiles) == TILES:
        print("PASS: no control output X after reset, no st_data or drained word X while valid, "
              "every beat equal to its record (%d tiles)" % TILES)
        return 0
    if not errors and not passed:
        print("FAIL: the X simulation gave no verdict (log %s)" % os.path.relpath(log, ROOT))
    else:
        print("FAIL: X simulation, %d errors, %d of %d tiles completed" % (error_count, len(tiles), TILES))
    return 1


if __name__ == "__main__":
    sys.exit(main())
