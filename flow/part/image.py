# ------------------------------------------------------------------------------
# image.py               Picture of the placed partition
# ------------------------------------------------------------------------------
# Runs under a Python with the klayout module, on a DEF of the placement.

import argparse
import os

import klayout.db as kdb
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("image")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

platform_dir = os.environ["PLATFORM_DIR"]
tags = sorted(set(os.environ.get("VT", "L").split()) | {"R"})

options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform_dir + "/lef/asap7_tech_1x_201209.lef"] + \
    [platform_dir + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % tag for tag in tags] + \
    [os.path.abspath(lef) for lef in os.environ.get("MACRO_LEFS", "").split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "CELLS"
config.produce_blockages = True
config.produce_obstructions = True
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_labels = False

view = lay.LayoutView()
view.load_layout(arguments.def_file, options, False)
layout = view.cellview(0).layout()
top = view.active_cellview().cell

# The top cell's own outline is the die, drawn as a frame of its own
cells_layer = next(index for index in layout.layer_indexes() if layout.get_info(index).name == "CELLS")
die = top.bbox_per_layer(cells_layer) if top.shapes(cells_layer).size() == 0 else kdb.Region(top.shapes(cells_layer)).bbox()
top.shapes(cells_layer).clear()
top.shapes(layout.layer(kdb.LayerInfo(235, 0, "DIE"))).insert(die)
top.flatten(True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Colour: frame, fill, stipple (index into the default patterns), width
styles = {
    "DIE":           ("#000000", "#000000", 1, 1),
    "CELLS":         ("#7f7f7f", "#bfbfbf", 0, 0),
    "M4.OBS":        ("#1f4e79", "#9dc3e6", 0, 1),
    "M6":            ("#7030a0", "#7030a0", 0, 0),
    "M6.BLK":        ("#bf9000", "#ffe699", 5, 1),
    "PLACEMENT_BLK": ("#c00000", "#c00000", 1, 2),
    "M5.PIN":        ("#00b050", "#00b050", 0, 1),
}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles:
        continue
    frame, fill, stipple, width = styles[info.name]
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = stipple
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
box = top.dbbox()
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.image, arguments.width, height)
print("%s: %d x %d pixels" % (arguments.image, arguments.width, height))
