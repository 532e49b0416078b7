#!/usr/bin/env python3
"""Print the ECO revision's equivalence result and cell counts from the
report of its partition's sign-off run, for the hand-off folder.

The script only copies what the run reported. It stops with an error when the
report, its verdict, the equivalence or frozen-layout check, or a cell count
is missing, so the hand-off never carries an ECO without its result.
"""
import json
import sys

COUNTS = ("cells_moved", "cells_added", "cells_removed", "cells_resized", "nets_rerouted")
CHECKS = ("equiv", "frozen", "goals")


def main(path):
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


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: eco_result.py REPORT_JSON")
    main(sys.argv[1])
