# Picture of the routed layout

import sys

import klayout.lay as lay

gds_path, layer_file, png_path = sys.argv[1:4]
size = int(sys.argv[4]) if len(sys.argv) > 4 else 1600

# Draw the signal metals M1 to M7 and their vias
# The device layers and the M8 and M9 supply straps would cover the routing.
signal_layers = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70}
view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(layer_file)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer not in signal_layers:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_path, size, size)
print(f"picture: {png_path} written")
