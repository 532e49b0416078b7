# ------------------------------------------------------------------------------
# metal_eco_test.py      Metal ECO script on good and broken bases
# ------------------------------------------------------------------------------
# Run with python3 from the project's root. The broken bases are copies of
# the given one, made by this file itself under openroad -python (--break).

import argparse
import glob
import os
import subprocess
import sys
import tempfile

SCRIPT = "flow/top/metal_eco.py"

parser = argparse.ArgumentParser()
parser.add_argument("--base", default="build/galeras/final.odb", help="routed top with spare groups")
parser.add_argument("--break", dest="damage", help="make a broken copy: flops or register")
parser.add_argument("--copy", help="broken copy to write")
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# Broken copies
# ------------------------------------------------------------------------------
# flops: every spare flop renamed out of its group, so no clock has a spare.
# register: kernel_set renamed, so the CTRL decode cannot be traced.
if arguments.damage:
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.base)
    block = db.getChip().getBlock()
    renamed = 0
    for inst in block.getInsts():
        name = inst.getName()
        if arguments.damage == "flops" and name.startswith("spare_g") and name.endswith("_flop"):
            inst.rename(name.replace("_flop", "_register"))
            renamed += 1
        if arguments.damage == "register" and name.startswith("u_ahb_slave.kernel_set$"):
            inst.rename(name.replace("kernel_set", "kernel_bit"))
            renamed += 1
    if not renamed:
        sys.exit("nothing to break in %s" % arguments.base)
    odb.write_db(db, arguments.copy)
    sys.exit(0)

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
if not os.path.exists(arguments.base):
    sys.exit("metal ECO test: no base %s" % arguments.base)
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
liberty = [path for group in ("AO", "INVBUF", "OA", "SIMPLE")
           for path in glob.glob("%s/lib/NLDM/asap7sc7p5t_%s_LVT_SS_nldm_*.lib.gz" % (platform, group))]
liberty += glob.glob("%s/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" % platform)
if len(liberty) != 5:
    sys.exit("metal ECO test: found %d of the 5 Liberty files" % len(liberty))

work = tempfile.mkdtemp(prefix="metal_eco_test_")


def eco(base, label):
    output = os.path.join(work, label + ".odb")
    command = ["openroad", "-python", "-no_splash", "-exit", SCRIPT, "--liberty", *liberty,
               "--nets", os.path.join(work, label + ".nets"), "--report", os.path.join(work, label + ".txt"),
               base, output]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr, os.path.exists(output)


def broken(damage):
    copy = os.path.join(work, damage + "_base.odb")
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", __file__, "--base", arguments.base,
                             "--break", damage, "--copy", copy], capture_output=True, text=True, timeout=600)
    return copy if result.returncode == 0 else None


cases = [
    ("good base", arguments.base, True, "spares used"),
    ("no spare flop", broken("flops"), False, "no spare flop on hclk"),
    ("no kernel_set register", broken("register"), False, "0 registers named u_ahb_slave.kernel_set"),
]
passed = failed = 0
for label, base, good, expected in cases:
    if base is None:
        print("FAIL %s: the broken copy could not be made" % label)
        failed += 1
        continue
    status, log, written = eco(base, label.replace(" ", "_"))
    ok = (status == 0) == good and written == good and expected in log
    print("%s %s: exit %d, %s" % ("PASS" if ok else "FAIL", label, status,
                                  log.strip().splitlines()[-1] if log.strip() else "no output"))
    passed += ok
    failed += not ok
print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
