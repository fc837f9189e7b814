# Layout picture

import pya

# Read the placed design with the kit's cell views
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
layout = pya.Layout()
layout.read(design, options)

# Draw cells and macros from above, without the power grid
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(design, options, True)
view.max_hier()

# Keep the cell outlines and the lowest metal, so cells and macros read apart
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.startswith("OUTLINE") or properties.source.startswith("M1") or properties.source.startswith("M4")
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(picture, 1200, 1200)
print("picture: wrote " + picture)
