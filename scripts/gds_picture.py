# Routed layout picture
#
# Run as: klayout -zz -r scripts/gds_picture.py -rd gds=GDS -rd output=PNG [-rd width=PIXELS]
import klayout.db as db
import klayout.lay as lay

# IHP SG13G2 metal layers, bottom up, with their colours
metals = [("Metal1", 8, 0x8080ff), ("Metal2", 10, 0xff8000), ("Metal3", 30, 0x20b020),
          ("Metal4", 50, 0xd02090), ("Metal5", 67, 0x00a0c0), ("TopMetal1", 126, 0x606060)]

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for name, number, colour in metals:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if name != "TopMetal1" else 5
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# keep the die's aspect ratio
box = view.cellview(0).cell.dbbox()
view.zoom_box(box)
pixels = int(globals().get("width", "1200"))
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(output, pixels, height)
print(f"wrote {output}, {pixels} x {height} pixels")
