"""Picture of the routed layout for the README: python image.py DEF PNG LEF..."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)

# Cells and fill would cover the die, so only the top level's met2 to met4 wires and the
# macro outlines are drawn.
view.max_hier_levels = 1
for layer in view.each_layer():
    layer.visible = layer.source_name in ("met2", "met3", "met4")
view.zoom_fit()
view.save_image(picture, 1200, 600)
