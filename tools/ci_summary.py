#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ci_summary.py          Tally of the landing checks
# ------------------------------------------------------------------------------
import sys
from pathlib import Path

EXPECTED = [
    "function_part", "function_top",
    "eco_rtl", "function_part_eco", "function_top_eco",
    "flow_part", "early_part", "synth_top", "early_top",
    "metal_rtl", "function_top_metal",
    "memgen", "model", "model_eco", "model_metal",
]


def main():
    ci_dir = Path(sys.argv[1])
    results = ci_dir / "results.txt"
    lines = results.read_text().splitlines() if results.exists() else []

    seen = {}
    for line in lines:
        verdict, _, rest = line.partition(" ")
        name = rest.split(" ")[0]
        if verdict not in ("PASS", "FAIL") or not name:
            print(f"FAIL unreadable result line: {line!r}")
            seen[f"line {len(seen)}"] = "FAIL"
            continue
        seen[name] = verdict

    # A step that left no line did not run, which counts as a failure
    for name in EXPECTED:
        if name not in seen:
            seen[name] = "FAIL"
            lines.append(f"FAIL {name} (no result: the step did not run)")

    for line in lines:
        print(line)
    passed = sum(1 for verdict in seen.values() if verdict == "PASS")
    failed = len(seen) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
