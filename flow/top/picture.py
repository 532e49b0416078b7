# ------------------------------------------------------------------------------
# picture.py             Top layout picture by unit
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
    (r"u_part\d$", "partitions"),
    (r"g_(tile|kernel)\[\d\]\..*u_ram$", "SRAMs"),
    (r"(clkbuf|clknet|clkload|delaybuf|partition_clock_trunk|u_part\d_clock_driver|register_clock_pad)",
     "clock tree"),
    (r"hold\d", "hold buffers"),
    (r"(input\d|output\d|scan_en_port|test_mode_port)", "port buffers"),
    (r"u_load_port", "load port"),
    (r"(u_pixel_feed|g_tile)", "pixel feed"),
    (r"(u_weight_feed|g_kernel)", "weight feed"),
    (r"u_sequencer", "sequencer"),
    (r"(g_drain|drain_)", "drain capture"),
    (r"g_requant", "requantizers"),
    (r"u_store_port", "store port"),
    (r"(u_ahb_slave|u_config_cdc)", "AHB slave and CDC"),
    (r"(u_core_reset|u_fabric_reset|part_rst_n)", "resets"),
]
FLOW_UNITS = ("partitions", "SRAMs", "clock tree", "hold buffers", "port buffers", "spare cells")

LEGEND = [
    ("partitions",        (150, 150, 165)),
    ("SRAMs",             (70, 110, 200)),
    ("load port",         (214, 39, 40)),
    ("pixel feed",        (255, 127, 14)),
    ("weight feed",       (140, 86, 75)),
    ("sequencer",         (148, 103, 189)),
    ("drain capture",     (110, 215, 175)),
    ("requantizers",      (46, 160, 44)),
    ("store port",        (31, 119, 180)),
    ("AHB slave and CDC", (188, 189, 34)),
    ("resets",            (0, 0, 128)),
    ("hold buffers",      (227, 119, 194)),
    ("spare cells",       (255, 0, 255)),
    ("port buffers",      (90, 90, 90)),
    ("clock tree",        (23, 190, 207)),
    ("other logic",       (190, 190, 190)),
]
MACRO_LABELS = {"u_part": "u_part", "g_tile[": "T", "g_kernel[": "K"}


def label(name):
    match = re.match(r"(u_part|g_tile\[|g_kernel\[)(\d)", name)
    return MACRO_LABELS[match.group(1)] + match.group(2) if match else None


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("image")
parser.add_argument("--scale", type=float, default=4.0, help="pixels a micron")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()

units = layout_picture.assign_units(block, RULES, "other logic", FLOW_UNITS)
title = "%s, %s" % (block.getName(), os.path.basename(arguments.database).split(".")[0])
cells, registers, macros = layout_picture.unit_counts(block, units)
layout_picture.draw(block, units, cells + macros, LEGEND, arguments.image, title, arguments.scale, label,
                    [("Software", "flow/top/picture.py"), ("Source", arguments.database)])

print("%-18s %7s %9s %6s" % ("unit", "cells", "registers", "macros"))
for unit, _ in LEGEND:
    print("%-18s %7d %9d %6d" % (unit, cells[unit], registers[unit], macros[unit]))
print("%-18s %7d %9d %6d" % ("total", sum(cells.values()), sum(registers.values()), sum(macros.values())))
print("%s written" % arguments.image)
