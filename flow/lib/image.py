"""Picture of the placed layout for the README: python image.py DEF PNG LEF..."""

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
view.max_hier()

# The met4 and met5 straps would hide the cells, so only the lower layers are drawn.
for layer in view.each_layer():
    if layer.source_name.startswith(("met4", "met5", "via3", "via4")):
        layer.visible = False
view.zoom_fit()
view.save_image(picture, 1200, 600)
