# Clock tree picture

import pya

# Read the lines that flow/lib/clock_tree_lines.tcl wrote
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
levels = {}
die = None
for text in open(lines):
    fields = text.split()
    if fields[0] == "die":
        die = pya.Box(*[int(value) for value in fields[1:5]])
        continue
    depth, kind = int(fields[1]), fields[2]
    x0, y0, x1, y1 = [int(float(value)) for value in fields[3:7]]
    key = "register" if kind == "register" else "macro" if kind == "macro" else "level%d" % min(depth, 11)
    if key not in levels:
        levels[key] = layout.layer(len(levels) + 1, 0, key)
    width = 200 if kind == "tree" else 40
    path = pya.Path([pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1)], width)
    top.shapes(levels[key]).insert(path)
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(pya.Path([die.p1, pya.Point(die.right, die.bottom), die.p2, pya.Point(die.left, die.top), die.p1], 400))

# Draw the tree levels from the root outwards, registers in grey
colours = {"die": 0x000000, "register": 0xd8d8d8, "macro": 0x00a000}
palette = [0xd00000, 0xff5000, 0xff9000, 0xd0b000, 0x80b000, 0x00a060, 0x00a0c0, 0x0070ff, 0x3040d0, 0x7000c0, 0xb000a0, 0x606060]
for depth, colour in enumerate(palette):
    colours["level%d" % depth] = colour
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "clock_tree"
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = view.cellview(index).layout().get_info(properties.layer_index()).name
    properties.fill_color = colours.get(name, 0x000000)
    properties.frame_color = colours.get(name, 0x000000)
    properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 1200)
print("clock picture: wrote " + picture)
