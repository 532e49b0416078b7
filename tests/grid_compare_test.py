#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# grid_compare_test.py   Power grid comparison on equal and altered layouts
# ------------------------------------------------------------------------------
# Small DEF files in the form that OpenROAD writes: the comparison must pass
# on two equal grids that differ only in the cells joined to the supply nets,
# and fail on a moved strap, a moved via, a changed via definition, a moved
# bank, a missing bank, a missing supply net, a section cut short and a
# missing file.

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "tools", "grid_compare.py")

BASE = {
    "strap": "NEW M5 288 + SHAPE STRIPE ( 10000 0 ) ( 10000 80000 )",
    "via": "NEW M4 0 + SHAPE STRIPE ( 10000 5400 ) via4_5_288_288",
    "viadef": "- via4_5_288_288 + VIARULE M4_M5 + CUTSIZE 32 32 + LAYERS M4 V4 M5 + CUTSPACING 40 40 + ENCLOSURE 0 0 0 0 + ROWCOL 3 3 ;",
    "bank0": "- u_bank0 sram2p_128x64_bm + FIXED ( 20000 20000 ) N ;",
    "bank1": "- u_bank1 sram2p_128x64_bm + FIXED ( 60000 20000 ) FN ;",
    "cells": "( * VDD )",
    "extra": "",
}


def layout(**change):
    part = dict(BASE, **change)
    return "\n".join([
        "VERSION 5.8 ;",
        "DESIGN galeras_part ;",
        "UNITS DISTANCE MICRONS 4000 ;",
        "DIEAREA ( 0 0 ) ( 100000 80000 ) ;",
        "VIAS 1 ;",
        "    " + part["viadef"],
        "END VIAS",
        "COMPONENTS 4 ;",
        "    " + part["bank0"],
        "    " + part["bank1"],
        "    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;",
        "    - u_and AND2x2_ASAP7_75t_L + PLACED ( 400 0 ) N ;",
        part["extra"],
        "END COMPONENTS",
        "SPECIALNETS 2 ;",
        "    - VDD %s + USE POWER" % part["cells"],
        "      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 1080 ) ( 100000 1080 )",
        "      NEW M1 72 + SHAPE FOLLOWPIN ( 0 3240 ) ( 100000 3240 )",
        "      NEW " + part["strap"][4:],
        "      NEW " + part["via"][4:],
        "      ;",
        "    - VSS ( * VSS ) + USE GROUND",
        "      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 100000 0 )",
        "      NEW M5 288 + SHAPE STRIPE ( 20000 0 ) ( 20000 80000 )",
        "      ;",
        "END SPECIALNETS",
        "END DESIGN",
    ]) + "\n"


CASES = [
    ("equal grids", {}, 0),
    ("only the supply nets' pins differ", {"cells": "( * VDD ) ( u_new VDD )"}, 0),
    ("a new cell that is not a bank", {"extra": "    - u_new DFFHQNx1_ASAP7_75t_L + PLACED ( 800 0 ) N ;"}, 0),
    ("one strap moved", {"strap": "NEW M5 288 + SHAPE STRIPE ( 10048 0 ) ( 10048 80000 )"}, 1),
    ("one strap narrowed", {"strap": "NEW M5 144 + SHAPE STRIPE ( 10000 0 ) ( 10000 80000 )"}, 1),
    ("one via moved", {"via": "NEW M4 0 + SHAPE STRIPE ( 10000 5436 ) via4_5_288_288"}, 1),
    ("a via definition changed", {"viadef": BASE["viadef"].replace("ROWCOL 3 3", "ROWCOL 2 3")}, 1),
    ("one bank moved", {"bank1": "- u_bank1 sram2p_128x64_bm + FIXED ( 60000 20270 ) FN ;"}, 1),
    ("one bank flipped", {"bank1": "- u_bank1 sram2p_128x64_bm + FIXED ( 60000 20000 ) N ;"}, 1),
]


def run(base_text, eco_text, macros=2):
    with tempfile.TemporaryDirectory() as folder:
        paths = []
        for name, text in (("base.def", base_text), ("eco.def", eco_text)):
            path = os.path.join(folder, name)
            if text is not None:
                with open(path, "w") as handle:
                    handle.write(text)
            paths.append(path)
        result = subprocess.run([sys.executable, CHECK, "--macro", "sram2p_128x64_bm", "--macros", str(macros)]
                                + paths, capture_output=True, text=True)
    last = (result.stdout.strip().splitlines() or [""])[-1]
    return result.returncode, last


def main():
    failures = 0
    cases = [(name, layout(**change), expect) for name, change, expect in CASES]
    base = layout()
    cases += [
        ("a bank missing", layout(bank1=""), 1),
        ("no supply net", base.replace("+ USE POWER", "+ USE SIGNAL").replace("+ USE GROUND", "+ USE SIGNAL"), 1),
        ("SPECIALNETS cut short", base.split("END SPECIALNETS")[0], 1),
        ("a stray token after a wire", base.replace("      ;\n    - VSS", "      JUNK ;\n    - VSS"), 1),
        ("no ECO file", None, 1),
    ]
    for name, eco, expect in cases:
        code, last = run(base, eco)
        passed = (code == 0) == (expect == 0) and last.startswith("PASS" if expect == 0 else "FAIL")
        failures += not passed
        print("%s %-36s -> exit %d, %s" % ("ok  " if passed else "MISS", name, code, last))
    code, last = run(base, base, macros=4)
    passed = code != 0 and last.startswith("FAIL")
    failures += not passed
    print("%s %-36s -> exit %d, %s" % ("ok  " if passed else "MISS", "bank count other than expected", code, last))
    print("PASS: grid comparison" if not failures else "FAIL: %d grid comparison cases" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
