# Clock tree picture

import sys

import klayout.db as db
import klayout.lay as lay

tree_file, png = sys.argv[1:]
print(f"Picture of {tree_file}", flush=True)

# Layers, drawn in this order: colour, fill, line width in pixels
styles = {
    "macro": (0xb0c4de, True, 1),
    "core": (0x404040, False, 1),
    "leaf": (0xd8d8d8, False, 1),
    "tree": (0x4060c0, False, 1),
    "gate": (0x20a040, True, 1),
    "tap": (0xff9900, False, 2),
    "spine": (0xd00000, False, 4),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
layers = {name: layout.layer(db.LayerInfo(index + 1, 0, name)) for index, name in enumerate(styles)}

# Read the tree: boxes, cells and flight lines from driver to load, in um
with open(tree_file) as handle:
    for line in handle:
        kind, *values = line.split()
        x0, y0, *rest = (float(value) for value in values)
        if kind in ("macro", "core"):
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, rest[0], rest[1]))
        elif kind == "gate":
            top.shapes(layers[kind]).insert(db.DBox(x0 - 6, y0 - 6, x0 + 6, y0 + 6))
        else:
            top.shapes(layers[kind]).insert(db.DEdge(x0, y0, rest[0], rest[1]))

# Set up the view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.zoom_fit()
view.clear_layers()
for name, (colour, filled, width) in styles.items():
    info = layout.get_info(layers[name])
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if filled else 1
    node.transparent = not filled
    node.width = width
    view.insert_layer(view.end_layers(), node)

box = top.dbbox()
height = 1600
width = max(400, int(height * box.width() / box.height()))
view.save_image(png, width, height)
print(f"Picture: {png}", flush=True)
