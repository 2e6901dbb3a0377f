import sys

import pya

database_def, lef_list, image, width, height = sys.argv[1:6]
hidden = sys.argv[6].split(",") if len(sys.argv) > 6 else []
levels = int(sys.argv[7]) if len(sys.argv) > 7 else None

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_list.split(",")
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(database_def, options, True)
# With a level count, cells below it are drawn as named frames.
if levels is None:
    view.max_hier()
else:
    view.max_hier_levels = levels

# Layers are named like "M9.PIN" or "M9 (33/0)", so the name before the first dot or space counts.
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.name.split(".")[0].split(" ")[0] in hidden or node.source.split(".")[0].split(" ")[0] in hidden:
        node.visible = False
        view.set_layer_properties(layers, node)
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, int(width), int(height))
