# ------------------------------------------------------------------------------
# image.py               Partition layout picture by unit
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import layout_picture  # noqa: E402

# Units by instance name, first match wins
RULES = [
    (r"^spare_", "spare cells"),
    (r"g_bank.*u_sram$", "bank macros"),
    (r"g_lane\[0", "lane 0"),
    (r"g_lane\[1", "lane 1"),
    (r"g_lane\[2", "lane 2"),
    (r"g_lane\[3", "lane 3"),
    (r"g_bank", "bank logic"),
    (r"g_slot\[0", "row shifter 0"),
    (r"g_slot\[1", "row shifter 1"),
    (r"u_crossbar", "crossbar"),
    (r"(u_clear_drain|flush_count)", "clear and drain"),
    (r"(clkbuf|clknet|clkload|delaybuf|u_datapath_gate)", "clock tree"),
    (r"hold\d", "hold buffers"),
    (r"(input\d|output\d|[a-z_]+_q[\[$]|drn_rdata|drn_rvalid|scan_en_port|test_mode_port)", "port rows"),
]
FLOW_UNITS = ("bank macros", "clock tree", "hold buffers", "spare cells")

LEGEND = [
    ("bank macros",     (70, 110, 200)),
    ("lane 0",          (0, 100, 0)),
    ("lane 1",          (60, 180, 75)),
    ("lane 2",          (170, 210, 60)),
    ("lane 3",          (110, 215, 175)),
    ("bank logic",      (31, 119, 180)),
    ("row shifter 0",   (255, 127, 14)),
    ("row shifter 1",   (255, 187, 120)),
    ("crossbar",        (214, 39, 40)),
    ("clear and drain", (140, 86, 75)),
    ("port rows",       (148, 103, 189)),
    ("hold buffers",    (227, 119, 194)),
    ("spare cells",     (255, 0, 255)),
    ("clock tree",      (23, 190, 207)),
    ("other logic",     (127, 127, 127)),
]


def label(name):
    match = re.match(r"g_bank\[(\d)\]", name)
    return "bank " + match.group(1) if match else None


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("image")
parser.add_argument("--scale", type=float, default=8.0, help="pixels a micron")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()

units = layout_picture.assign_units(block, RULES, "other logic", FLOW_UNITS)
title = "%s, %s" % (block.getName(), os.path.basename(arguments.database).split(".")[0])
cells, registers, macros = layout_picture.unit_counts(block, units)
layout_picture.draw(block, units, cells + macros, LEGEND, arguments.image, title, arguments.scale, label,
                    [("Software", "flow/part/image.py"), ("Source", arguments.database)])

print("%-16s %7s %9s %6s" % ("unit", "cells", "registers", "macros"))
for unit, _ in LEGEND:
    print("%-16s %7d %9d %6d" % (unit, cells[unit], registers[unit], macros[unit]))
print("%-16s %7d %9d %6d" % ("total", sum(cells.values()), sum(registers.values()), sum(macros.values())))
print("%s written" % arguments.image)
