# Layout picture from a DEF

import os
import sys

import pya

# Read the DEF with the kit's and the SRAM's LEF
def_file = os.environ["QUERCUS_IMAGE_DEF"]
png_file = os.environ["QUERCUS_IMAGE_PNG"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
)]
for name in lef_files + [def_file]:
    if not os.path.exists(name):
        sys.exit(f"layout_image: missing {name}")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
print(f"layout_image: reading {def_file}", flush=True)
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# Draw each placed instance as a box, SRAMs apart from standard cells
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("quercus_rtr")
layers = {name: picture.layer(pya.LayerInfo(number, 0, name)) for number, name in
          ((1, "die"), (2, "cells"), (3, "macros"), (4, "keepout"), (5, "pins"))}
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    box = instance.bbox()
    if box.empty() or box.left < 0 and box.bottom < 0:
        continue
    name = instance.cell.name
    if name.startswith("fake"):
        canvas.shapes(layers["macros"]).insert(box)
    elif "_ASAP7_75t_" in name:
        canvas.shapes(layers["cells"]).insert(box)

# Copy the keep-out and the pins
for info, kind in ((pya.LayerInfo(32, 0), "keepout"), (pya.LayerInfo(18, 2), "pins"), (pya.LayerInfo(20, 2), "pins")):
    index = source.find_layer(info)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon():
            canvas.shapes(layers[kind]).insert(shape.polygon)

# Render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
colours = {"die": 0x000000, "cells": 0x4f81bd, "macros": 0xc0504d, "keepout": 0x9bbb59, "pins": 0x000000}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0]
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name == "die" else 0
        properties.width = 1
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png_file, 1300, 1000)
print(f"layout_image: wrote {png_file}", flush=True)
