# ------------------------------------------------------------------------------
# macros.py              Bank placement, halos and pin keep-outs
# ------------------------------------------------------------------------------

import argparse
import os

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.input)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(float(microns) * dbu))


bank_master = os.environ["BANK_MASTER"]
halo = to_dbu(os.environ["MACRO_HALO"])
pin_keepout = to_dbu(os.environ["MACRO_PIN_KEEPOUT"])

# Pins of the bank sit on M4 tracks only when its origin is a multiple of the
# M4 pitch from the die origin, so every bank is moved down onto that grid.
m4_pitch = db.getTech().findLayer("M4").getPitch()

core = block.getCoreArea()
banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == bank_master),
               key=lambda inst: inst.getName())
if len(banks) != 4:
    raise SystemExit("expected 4 instances of %s, found %d" % (bank_master, len(banks)))

width = banks[0].getMaster().getWidth()
height = banks[0].getMaster().getHeight()

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Two banks stand in a column against each side wall, the upper one in the
# corner. The bank pins are on its left edge, so the west column is mirrored
# (MY) and both columns face their pins to the lanes in the centre.
columns = {
    "west": (banks[:2], core.xMin(), "MY"),
    "east": (banks[2:], core.xMax() - width, "R0"),
}
# The banks of a column stand a gap apart: read data bit 0 sits at the bank's
# bottom edge, and without a gap its M4 wire runs within the spacing of the
# bank below (2 M4 spacing violations in the partition route of run 008).
bank_gap = 21 * m4_pitch
for side, (pair, x, orient) in columns.items():
    top = (core.yMax() - height) // m4_pitch * m4_pitch
    for level, bank in enumerate(pair):
        bank.setOrient(orient)
        bank.setLocation(x, top - level * (height + bank_gap))
        bank.setPlacementStatus("FIRM")
        print("%-24s %-4s %-3s at (%.3f, %.3f) um" % (bank.getName(), side, orient,
                                                     x / dbu, (top - level * (height + bank_gap)) / dbu))

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# A hard blockage covers each column and its halo, widened on the pin side so
# that the 209 M4 pins of each bank can drop to lower layers without cells in
# the way.
for side, (pair, x, orient) in columns.items():
    west_margin, east_margin = (halo, pin_keepout) if side == "west" else (pin_keepout, halo)
    x_min = min(bank.getBBox().xMin() for bank in pair) - west_margin
    x_max = max(bank.getBBox().xMax() for bank in pair) + east_margin
    y_min = min(bank.getBBox().yMin() for bank in pair) - halo
    y_max = max(bank.getBBox().yMax() for bank in pair) + halo
    blockage = odb.dbBlockage.create(block,
                                     max(x_min, core.xMin()), max(y_min, core.yMin()),
                                     min(x_max, core.xMax()), min(y_max, core.yMax()))
    print("keep-out %-4s (%.3f, %.3f) to (%.3f, %.3f) um" % (
        side, blockage.getBBox().xMin() / dbu, blockage.getBBox().yMin() / dbu,
        blockage.getBBox().xMax() / dbu, blockage.getBBox().yMax() / dbu))

odb.write_db(db, arguments.output)
