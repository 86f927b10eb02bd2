# Layout picture
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES -rd output=PNG
import klayout.db as db
import klayout.lay as lay

colours = {"macro": 0x9a9a9a, "cell": 0xb8c4d0, "group0": 0xd03030, "group1": 0x2f9e44,
           "group2": 0x1c5fc7, "group3": 0xe09000, "tap": 0x000000}

# draw each box on the layer of its kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fte_top")
layers = {}
for index, kind in enumerate(colours):
    layers[kind] = layout.layer(index + 1, 0, kind)
die = None
with open(boxes) as source:
    for line in source:
        kind, x0, y0, x1, y1 = line.split()
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            die = box
            continue
        top.shapes(layers[kind]).insert(box)
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(db.DPath([db.DPoint(die.left, die.bottom), db.DPoint(die.right, die.bottom),
                                     db.DPoint(die.right, die.top), db.DPoint(die.left, die.top),
                                     db.DPoint(die.left, die.bottom)], 4.0))

# show every layer in its own colour, solid
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "fte_top"
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = properties.source_name if hasattr(properties, "source_name") else ""
    kind = None
    for key in colours:
        if "%d/0" % (list(colours).index(key) + 1) in properties.source:
            kind = key
    colour = colours.get(kind, 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(output, 900, 470)
print("wrote", output)
