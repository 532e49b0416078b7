#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spares_check_test.py   Spare check fails on moved and missing spares
# ------------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "tools", "check_spares.py")

# Each damage is an odb edit on a copy of the placed database
DAMAGES = {
    "moved_and_removed": """
spares = sorted((i for i in block.getInsts() if i.getName().startswith("spare_")), key=lambda i: i.getName())
moved = next(i for i in spares if i.getName().endswith("_nand0"))
x, y = moved.getLocation()
moved.setPlacementStatus("PLACED")
moved.setLocation(x + 2 * 54, y)
moved.setPlacementStatus("FIRM")
removed = next(i for i in spares if i.getName().endswith("_xor"))
removed.setDoNotTouch(False)
odb.dbInst.destroy(removed)
""",
    "untied": """
inst = next(i for i in block.getInsts() if i.getName().endswith("_oai"))
inst.setDoNotTouch(False)
inst.findITerm("B").disconnect()
inst.setDoNotTouch(True)
""",
}
# The tie nets carry dont_touch, which stops the edits
UNLOCK = """
for net in block.getNets():
    if net.getName().startswith("spare_"):
        net.setDoNotTouch(False)
"""
EXPECTED = {
    "moved_and_removed": ["_nand0: at", "_xor: missing"],
    "untied": ["_oai/B: on nothing"],
}


def openroad_python(script, *args):
    return subprocess.run(["openroad", "-python", "-no_splash", "-exit", script] + list(args),
                          capture_output=True, text=True, timeout=600)


parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--manifest", required=True)
parser.add_argument("--places", required=True)
arguments = parser.parse_args()

results = []


def record(name, passed, detail=""):
    results.append(passed)
    print("%s: %s%s" % ("PASS" if passed else "FAIL", name, "" if passed else " (%s)" % detail))


# ------------------------------------------------------------------------------
# Clean database
# ------------------------------------------------------------------------------
clean = openroad_python(CHECK, "--places", arguments.places, arguments.manifest, arguments.database)
record("clean database passes", clean.returncode == 0 and "SPARES PASS" in clean.stdout, clean.stdout[-400:])

# ------------------------------------------------------------------------------
# Damaged copies
# ------------------------------------------------------------------------------
with tempfile.TemporaryDirectory() as scratch:
    for name, edit in DAMAGES.items():
        copy = os.path.join(scratch, name + ".odb")
        script = os.path.join(scratch, name + ".py")
        with open(script, "w") as stream:
            stream.write("import odb\ndb = odb.dbDatabase.create()\nodb.read_db(db, %r)\n"
                         "block = db.getChip().getBlock()\n%s%s\nodb.write_db(db, %r)\n"
                         % (arguments.database, UNLOCK, edit, copy))
        edited = openroad_python(script)
        if edited.returncode != 0 or not os.path.exists(copy):
            record(name + " copy made", False, edited.stdout[-400:] + edited.stderr[-400:])
            continue
        damaged = openroad_python(CHECK, "--places", arguments.places, arguments.manifest, copy)
        named = all(text in damaged.stdout for text in EXPECTED[name])
        record(name + " fails", damaged.returncode != 0 and "SPARES FAIL" in damaged.stdout and named,
               damaged.stdout[-600:])

print("SPARES CHECK TEST %s (%d of %d)" % ("PASS" if all(results) else "FAIL", sum(results), len(results)))
sys.exit(0 if all(results) else 1)
