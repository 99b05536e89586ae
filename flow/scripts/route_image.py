# Routed layout picture from the GDS

import os
import sys

import pya

# Read the GDS
gds_file = os.environ["QUERCUS_IMAGE_GDS"]
png_file = os.environ["QUERCUS_IMAGE_PNG"]
if not os.path.exists(gds_file):
    sys.exit(f"route_image: missing {gds_file}")
print(f"route_image: reading {gds_file}", flush=True)
view = pya.LayoutView()
view.load_layout(gds_file, True)

# Draw only the top cell's wires, with the cells as plain boxes
# Drawn through the hierarchy, the cells' own shapes cover the wiring.
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.min_hier_levels = 0
view.max_hier_levels = 1

# Show the upper routing layers M5 to M7, which carry the buses and the clock trunk
# The kit's GDS numbers them 50, 60 and 70. The layers below cover the whole core.
layers = (
    (50, 0, "M5", 0xd02020, 0),
    (60, 0, "M6", 0xa020c0, 0),
    (70, 0, "M7", 0x20a0a0, 0),
)
view.clear_layers()
for number, datatype, name, colour, frame_only in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if frame_only else 0
    view.insert_layer(view.end_layers(), properties)

# Write the picture
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, 1300, 1000)
print(f"route_image: wrote {png_file}", flush=True)
