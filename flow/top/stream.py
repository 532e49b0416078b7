# ------------------------------------------------------------------------------
# stream.py              Top GDS from the DEF and the cell layouts
# ------------------------------------------------------------------------------
# Run by klayout -b -r with -rd design, def, lefs, gds, blackbox and out.

import re
import sys

import pya

platform = "/".join(lefs.split()[0].split("/")[:-2])  # noqa: F821
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
# klayout places a macro with a FOREIGN statement by that cell's origin alone,
# so a mirrored partition (FS) landed one block height below the die. The
# block LEFs are read from run-time copies without FOREIGN, and each macro
# is then placed by its LEF outline.
import os
import tempfile

lef_copies = []
run_dir = tempfile.mkdtemp(prefix="stream_")
for path in lefs.split():  # noqa: F821
    with open(path) as source:
        text = source.read()
    if "CLASS BLOCK" in text and "FOREIGN" in text:
        text = re.sub(r"^\s*FOREIGN [^;]*;\n", "", text, flags=re.M)
        path = os.path.join(run_dir, os.path.basename(path))
        with open(path, "w") as copy:
            copy.write(text)
    lef_copies.append(path)
options.lefdef_config.lef_files = lef_copies
options.lefdef_config.read_lef_with_def = False

# ------------------------------------------------------------------------------
# DEF and cell layouts
# ------------------------------------------------------------------------------
# The LEF views give every cell a placeholder, which is cleared so that the
# GDS of the kit's cells and of the partition take its place. Vias that the
# DEF reader made stay.
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_index = layout.cell(design).cell_index()  # noqa: F821
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds.split():  # noqa: F821
    print(f"reading {path}")
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)  # noqa: F821
top.copy_tree(layout.cell(design))  # noqa: F821

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Only the SRAMs, which have no layout in the kit, may stay empty.
allowed = re.compile(blackbox)  # noqa: F821
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if allowed.fullmatch(cell.name):
            print(f"black box {cell.name}")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print(f"error: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(1)
merged.write(out)  # noqa: F821
print(f"wrote {out}")  # noqa: F821
