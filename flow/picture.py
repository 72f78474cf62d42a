# Layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
for path in (gds_file, layer_properties):
    if not os.path.isfile(path):
        sys.exit(f"picture: missing {path}")

# Load the layout with the kit's colours
view = lay.LayoutView()
view.load_layout(gds_file, 0)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the routing, the top metals and the outline only
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0), (189, 0), (189, 4)}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = (props.source_layer, props.source_datatype) in shown
    view.set_layer_properties(layer, props)
    layer.next()

# Write the picture at the die's aspect
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"picture: wrote {png_file}, {width} x {height} pixels")
