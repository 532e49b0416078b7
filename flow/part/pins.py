# ------------------------------------------------------------------------------
# pins.py                Partition ports along the south edge
# ------------------------------------------------------------------------------

import argparse
import os
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.input)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

layer = db.getTech().findLayer(os.environ["PIN_LAYER"])
corner_avoidance = int(round(float(os.environ["PIN_CORNER_AVOIDANCE"]) * dbu))


def split(name):
    match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", name)
    return match.group(1), int(match.group(2)) if match.group(2) else -1


ports = sorted((port for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND")),
               key=lambda port: split(port.getName()))

# ------------------------------------------------------------------------------
# Order from west to east
# ------------------------------------------------------------------------------
# The drain request and read data sit at the two ends, towards the bank
# columns. The weight word is split in halves around the pixel and sequencer
# groups in the middle, and the clock, reset and test controls sit between
# those two, where the clock tree root and the scan enable fan-out start.
weight_bits = 1 + max(split(port.getName())[1] for port in ports if split(port.getName())[0] == "wgt_data")


def is_input(port):
    return port.getIoType() == "INPUT"


groups = [
    ("drain request",   lambda base, bit, port: base.startswith("drn_") and is_input(port)),
    ("weights, low",    lambda base, bit, port: base.startswith("wgt_") and not (base == "wgt_data" and bit >= weight_bits // 2)),
    ("pixels",          lambda base, bit, port: base.startswith("pix_")),
    ("clock and test",  lambda base, bit, port: base in ("clk", "rst_n", "scan_en", "test_mode")),
    ("sequencer",       lambda base, bit, port: base.startswith("seq_")),
    ("weights, high",   lambda base, bit, port: base == "wgt_data" and bit >= weight_bits // 2),
    ("drain data",      lambda base, bit, port: base.startswith("drn_") and not is_input(port)),
]

ordered = []
for label, member in groups:
    taken = {port.getName() for port in ordered}
    chosen = [port for port in ports if port.getName() not in taken and member(*split(port.getName()), port)]
    print("%-16s %4d ports" % (label, len(chosen)))
    ordered.extend(chosen)

# Scan port pairs are spread along the edge, pair i at the middle of the
# strip that chain i is stitched in, so no chain needs a long wire home.
scan_in = {split(port.getName())[1]: port for port in ports if split(port.getName())[0] == "scan_in"}
scan_out = {split(port.getName())[1]: port for port in ports if split(port.getName())[0] == "scan_out"}
scan_chains = len(scan_in)
if sorted(scan_in) != list(range(scan_chains)) or sorted(scan_out) != list(range(scan_chains)):
    raise SystemExit("scan_in and scan_out differ: %s, %s" % (sorted(scan_in), sorted(scan_out)))
functional = len(ordered)
for chain in reversed(range(scan_chains)):
    position = round((chain + 0.5) * functional / scan_chains)
    ordered[position:position] = [scan_in[chain], scan_out[chain]]

taken = {port.getName() for port in ordered}
unplaced = [port.getName() for port in ports if port.getName() not in taken]
if unplaced:
    raise SystemExit("ports in no group: %s" % " ".join(unplaced))

# ------------------------------------------------------------------------------
# Placement on tracks
# ------------------------------------------------------------------------------
die = block.getDieArea()
core = block.getCoreArea()
tracks = [x for x in block.findTrackGrid(layer).getGridX()
          if core.xMin() + corner_avoidance <= x <= core.xMax() - corner_avoidance]
step = len(tracks) // len(ordered)
if step < 2:
    raise SystemExit("%d ports do not fit on %d %s tracks" % (len(ordered), len(tracks), layer.getName()))
first = (len(tracks) - step * (len(ordered) - 1)) // 2

half_width = layer.getWidth() // 2
depth = 4 * layer.getPitch()
for index, port in enumerate(ordered):
    for pin in list(port.getBPins()):
        odb.dbBPin.destroy(pin)
    x = tracks[first + index * step]
    pin = odb.dbBPin.create(port)
    odb.dbBox.create(pin, layer, x - half_width, die.yMin(), x + half_width, die.yMin() + depth)
    pin.setPlacementStatus("FIRM")

print("%d ports on %s, every %d tracks (%.3f um), from x = %.3f to %.3f um" % (
    len(ordered), layer.getName(), step, step * layer.getPitch() / dbu,
    tracks[first] / dbu, tracks[first + (len(ordered) - 1) * step] / dbu))

odb.write_db(db, arguments.output)
