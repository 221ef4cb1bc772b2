"""Layout picture of the placed block, one color per unit."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]
colors = {
    "macro": 0x808080,
    "mesh": 0x3060ff,
    "tag": 0xff4040,
    "sched": 0x40c040,
    "dfi": 0xffa020,
    "ahb": 0xc040ff,
    "top": 0x40d0d0,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("doradito")
layers = {group: layout.layer(index + 1, 0) for index, group in enumerate(colors)}
die_layer = layout.layer(100, 0)
with open(boxes) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] == "die":
            x0, y0, x1, y1, dbu = map(int, fields[1:])
            top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))
            continue
        group, x0, y0, x1, y1 = fields[0], *map(int, fields[1:])
        top.shapes(layers[group]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for group, color in colors.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(colors).index(group) + 1}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
frame = lay.LayerPropertiesNode()
frame.source = f"100/0@{index + 1}"
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 400, 620)
