#!/usr/bin/env python3
"""Print the ECO revision's equivalence result and cell counts from the
report of its partition's sign-off run, and the power grid comparison of
make eco-part (tools/grid_compare.py), for the hand-off folder.

The script only copies what the runs reported. It stops with an error when
the report, its verdict, the equivalence or frozen-layout check, a cell count
or the grid comparison's verdict line is missing, so the hand-off never
carries an ECO without its result.
"""
import argparse
import json
import sys

COUNTS = ("cells_moved", "cells_added", "cells_removed", "cells_resized", "nets_rerouted")
CHECKS = ("equiv", "frozen", "goals")


def grid(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"eco_result: cannot read {path}: {error}")
    verdict = lines[-1] if lines else ""
    if not verdict.startswith(("PASS: ", "FAIL: ")):
        sys.exit(f"eco_result: {path} ends without a PASS or FAIL line")
    print(f"\ngrid: {verdict.split(':')[0]}")
    print(f"(copied from {path})")
    for line in lines:
        print(f"  {line.strip()}")


def main(path, grid_path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"eco_result: cannot read {path}: {error}")
    for key in ("name", "verdict", "checks", "figures"):
        if key not in report:
            sys.exit(f"eco_result: {path} has no '{key}'")
    print(f"Sign-off run of {report['name']}: verdict {report['verdict']}")
    print(f"(copied from {path})")
    for name in CHECKS:
        check = report["checks"].get(name)
        if check is None:
            sys.exit(f"eco_result: {path} has no '{name}' check")
        print(f"\n{name}: {check['status']}")
        for item in check.get("items", []):
            print(f"  {item['name']:<20} {item['status']:<5} {item['text']}")
    print()
    for name in COUNTS:
        if name not in report["figures"]:
            sys.exit(f"eco_result: {path} has no figure '{name}'")
        print(f"{name:<16} {report['figures'][name]:g}")
    grid(grid_path)


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grid", required=True, help="report of the power grid comparison")
    parser.add_argument("report", help="report.json of the ECO partition's sign-off run")
    args = parser.parse_args()
    main(args.report, args.grid)
