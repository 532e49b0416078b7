# ------------------------------------------------------------------------------
# stream.py              DEF and cell layouts merged into GDS
# ------------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts to merge")
parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
# The technology file names its LEF relative to the working folder, so the
# LEF list is set here with the paths as given. A LEF that is not found
# leaves the vias out of the GDS with only a warning.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit("no cell %s in %s" % (arguments.top, arguments.def_file))

# Every cell but the top and the DEF's own vias is emptied, so that the cell
# layouts read next supply the only shapes of each master.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in arguments.gds:
    layout.read(path)

# ------------------------------------------------------------------------------
# Top cell and its tree only
# ------------------------------------------------------------------------------
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(arguments.top)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if cell.name in arguments.black_box:
            print("black box %s: no layout, its LEF pins stand for it" % cell.name)
        else:
            print("error: %s has no layout in any GDS" % cell.name)
            errors += 1
    if cell.name != arguments.top and cell.parent_cells() == 0:
        print("error: orphan cell %s" % cell.name)
        errors += 1

merged.write(arguments.out)
print("wrote %s: %d cells, %d errors" % (arguments.out, merged.cells(), errors))
sys.exit(1 if errors else 0)
