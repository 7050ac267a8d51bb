# klayout -zz -r layout_image.py -rd boxes=FILE -rd png=FILE
import pya

styles = {
    "die": ("#000000", 1, 1),
    "hard": ("#909090", 1, 2),
    "soft": ("#d0a000", 1, 3),
    "macro": ("#404040", 0, 4),
    "lane0": ("#d62728", 0, 5),
    "lane1": ("#2ca02c", 0, 6),
    "lane2": ("#1f77b4", 0, 7),
    "lane3": ("#9467bd", 0, 8),
    "shared": ("#ff7f0e", 0, 9),
    "pin": ("#000000", 0, 10),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {name: layout.layer(number, 0) for name, (_, _, number) in styles.items()}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        x1, y1, x2, y2 = map(int, corners)
        top.shapes(layers[kind]).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, (colour, dither, number) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16)
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1500, 1000)
