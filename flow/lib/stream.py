"""Stream the routed DEF to GDS: python stream.py DEF GDS --technology LYT --lef LEF... --gds GDS..."""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("definition")
parser.add_argument("output")
parser.add_argument("--technology", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
arguments = parser.parse_args()

# sky130 metals by GDS layer number
metals = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, LABEL, DRAWING = 16, 5, 20

# DEF with the platform's layer map and every LEF given by absolute path
# KLayout reads a technology's LEF paths relative to the DEF's folder, and a LEF that it
# misses costs the signal vias with only a warning.
technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.read_lef_with_def = False
config.produce_placement_blockages = False

layout = db.Layout()
layout.read(arguments.definition, options)
top = layout.top_cell()
print(f"top cell {top.name}, {top.child_instances()} instances")

# Cell and macro layouts replace the LEF views
masters = {layout.cell(index).name for index in top.each_child_cell()}
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)

missing = [name for name in sorted(masters) if not name.startswith("VIA_") and layout.cell(name).is_empty()]
if missing:
    sys.exit(f"cells with no layout: {missing[:10]}")
vias = sum(1 for name in masters if name.startswith("VIA_"))
if not vias:
    sys.exit("the DEF gave no via cells, so the signal vias were lost")

# Block pins: metal under every pin shape, and a label with the port's name on its metal
pins = 0
for name, number in metals.items():
    pin_layer = layout.find_layer(number, PIN)
    if pin_layer is None:
        continue
    drawing = layout.layer(number, DRAWING)
    label = layout.layer(number, LABEL)
    for shape in top.shapes(pin_layer).each():
        if shape.is_box() or shape.is_polygon():
            top.shapes(drawing).insert(shape.polygon)
            pins += 1
    existing = {(text.string, text.x, text.y) for text in (shape.text for shape in top.shapes(label).each() if shape.is_text())}
    for shape in top.shapes(pin_layer).each():
        if shape.is_text() and (shape.text.string, shape.text.x, shape.text.y) not in existing:
            top.shapes(label).insert(shape.text)
print(f"pin shapes copied to drawing: {pins}, via cells: {vias}")

# Only the design's tree is written
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(arguments.output)
print(f"wrote {arguments.output}")
