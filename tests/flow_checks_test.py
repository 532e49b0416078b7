#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# flow_checks_test.py    Flow checks fail on damaged placements
# ------------------------------------------------------------------------------
# Run from make (make ci), which exports the flow settings that the checks read.

import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Each damage is an odb edit on a copy of the placed database
DAMAGES = {
    "port_north": """
port = block.findBTerm("pix_valid")
box = port.getBPins()[0].getBoxes()[0]
layer, x0, x1 = box.getTechLayer(), box.xMin(), box.xMax()
odb.dbBPin.destroy(port.getBPins()[0])
pin = odb.dbBPin.create(port)
top = block.getDieArea().yMax()
odb.dbBox.create(pin, layer, x0, top - 192, x1, top)
pin.setPlacementStatus("FIRM")
""",
    "bank_flipped": """
bank = sorted((i for i in block.getInsts() if i.getMaster().getName() == "sram2p_128x64_bm"), key=lambda i: i.getName())[0]
x, y = bank.getBBox().xMin(), bank.getBBox().yMin()
bank.setPlacementStatus("PLACED")
bank.setOrient("R0")
bank.setOrigin(x, y)
bank.setPlacementStatus("FIRM")
""",
    "bank_overlap": """
banks = sorted((i for i in block.getInsts() if i.getMaster().getName() == "sram2p_128x64_bm"), key=lambda i: i.getName())
x, y = banks[1].getBBox().xMin(), banks[1].getBBox().yMin()
banks[0].setPlacementStatus("PLACED")
banks[0].setOrient("R90")
banks[0].setLocation(x, y)
""",
    "supply_open": """
inst = next(i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH"))
inst.findITerm("VDD").disconnect()
""",
}

# Each SDC damage is a text edit on a copy of the constraints
SDC_DAMAGES = {
    "no_match": lambda text: text + "\nset_input_delay 0 -clock clk [get_ports no_such_port]\n",
    "no_output_delay": lambda text: text.replace("set_output_delay", "# set_output_delay"),
}

results = []


def record(name, passed, detail):
    results.append(passed)
    print("%s: %s%s" % ("PASS" if passed else "FAIL", name, "" if passed else " (%s)" % detail))


def run(command, environment=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900,
                            env=dict(os.environ, **(environment or {})))
    return result.returncode, result.stdout + result.stderr


def damaged_database(database, edit, folder, name):
    script = os.path.join(folder, name + ".py")
    output = os.path.join(folder, name + ".odb")
    with open(script, "w") as handle:
        handle.write("import odb, sys\n"
                     "db = odb.dbDatabase.create()\n"
                     "odb.read_db(db, sys.argv[1])\n"
                     "block = db.getChip().getBlock()\n" + edit +
                     "odb.write_db(db, sys.argv[2])\n")
    code, log = run(["openroad", "-python", "-no_splash", "-exit", script, database, output])
    if code != 0:
        raise SystemExit("damage %s failed:\n%s" % (name, log))
    return output


def check_floorplan(database):
    return run(["openroad", "-python", "-no_splash", "-exit", "tools/check_floorplan.py", database])


def ci_checks(database, sdc):
    threads = os.environ.get("THREADS", "4")
    return run(["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit", "flow/part/ci_checks.tcl"],
               {"CHECK_DATABASE": database, "CHECK_SDC": sdc})


def expect_failure(name, outcome, words):
    code, log = outcome
    found = [word for word in words if word in log]
    record(name, code != 0 and len(found) == len(words),
           "exit %d, missing %s" % (code, [word for word in words if word not in found]))


def main():
    parser = argparse.ArgumentParser(description="Show that the flow checks fail on damaged inputs.")
    parser.add_argument("--database", default="build/galeras_part/3_place.odb")
    parser.add_argument("--sdc", default="constraints/galeras_part.sdc")
    arguments = parser.parse_args()
    database = os.path.join(ROOT, arguments.database)
    if not os.path.isfile(database):
        print("FAIL: no database %s; run make ci first" % arguments.database)
        print("0 passed, 1 failed")
        return 1

    with tempfile.TemporaryDirectory() as folder:
        code, log = check_floorplan(database)
        record("check_floorplan passes the placed database", code == 0, log.strip().splitlines()[-1:])

        expect_failure("check_floorplan: a port on the north edge",
                       check_floorplan(damaged_database(database, DAMAGES["port_north"], folder, "port_north")),
                       ["port pix_valid is not on the south edge"])
        expect_failure("check_floorplan: a west bank facing the wall",
                       check_floorplan(damaged_database(database, DAMAGES["bank_flipped"], folder, "bank_flipped")),
                       ["faces its pins west"])

        sdc_text = open(os.path.join(ROOT, arguments.sdc)).read()
        for name, edit in SDC_DAMAGES.items():
            path = os.path.join(folder, name + ".sdc")
            with open(path, "w") as handle:
                handle.write(edit(sdc_text))
            words = {"no_match": ["FAIL: SDC:", "no_such_port"],
                     "no_output_delay": ["FAIL: check_setup:", "drn_rdata"]}[name]
            expect_failure("ci_checks: SDC %s" % name, ci_checks(database, path), words)

        expect_failure("ci_checks: overlapping, turned bank",
                       ci_checks(damaged_database(database, DAMAGES["bank_overlap"], folder, "bank_overlap"),
                                 os.path.join(ROOT, arguments.sdc)),
                       ["is turned to R90", "overlaps"])
        expect_failure("ci_checks: a flop off VDD",
                       ci_checks(damaged_database(database, DAMAGES["supply_open"], folder, "supply_open"),
                                 os.path.join(ROOT, arguments.sdc)),
                       ["is not on a power net"])

    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
