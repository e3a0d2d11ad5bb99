# Global-route congestion map

import sys

import klayout.db as db
import klayout.lay as lay

guide_file, png, table_file = sys.argv[1:]
print(f"Congestion map of {guide_file}", flush=True)

# Read layers, macros and guides, in um
tile = 50.0
layers = {}
macros = []
guides = []
with open(guide_file) as handle:
    for line in handle:
        kind, *values = line.split()
        if kind == "die":
            die_x1, die_y1 = (float(value) for value in values)
        elif kind == "layer":
            name, direction, pitch, adjustment = values
            layers[name] = (direction, float(pitch), float(adjustment))
        elif kind == "macro":
            macros.append([float(value) for value in values])
        elif kind == "guide":
            guides.append((values[0], *(float(value) for value in values[1:])))
columns = int(die_x1 // tile) + 1
rows = int(die_y1 // tile) + 1

# Add up each guide's track length in every tile it crosses
# A guide of one gcell only reaches a pin or a via, and carries no wire along the layer.
demand = {name: [[0.0] * columns for _ in range(rows)] for name in layers}
gcell = min(min(x1 - x0, y1 - y0) for name, x0, y0, x1, y1 in guides)
for name, x0, y0, x1, y1 in guides:
    if name not in layers or max(x1 - x0, y1 - y0) < 1.5 * gcell:
        continue
    vertical = layers[name][0] == "V"
    along0, along1 = (y0, y1) if vertical else (x0, x1)
    across = (x0 + x1) / 2 if vertical else (y0 + y1) / 2
    fixed = int(across // tile)
    first = int(along0 // tile)
    last = int(along1 // tile)
    for index in range(first, last + 1):
        length = min(along1, (index + 1) * tile) - max(along0, index * tile)
        if length <= 0:
            continue
        row, column = (index, fixed) if vertical else (fixed, index)
        if 0 <= row < rows and 0 <= column < columns:
            demand[name][row][column] += length

# Compare with the tracks that the layer adjustment leaves, ignoring blockages
usage = [[0.0] * columns for _ in range(rows)]
hottest = []
for name, (direction, pitch, adjustment) in layers.items():
    capacity = tile / pitch * tile * (1 - adjustment)
    for row in range(rows):
        for column in range(columns):
            ratio = demand[name][row][column] / capacity
            usage[row][column] = max(usage[row][column], ratio)
            hottest.append((ratio, name, column * tile, row * tile))
hottest.sort(reverse=True)

# Write the table: mean use of each layer, then the busiest tiles
with open(table_file, "w") as handle:
    handle.write(f"Wire guides against the adjusted tracks, in {tile:.0f} um tiles of {gcell:.1f} um gcells, blockages not deducted\n")
    handle.write("Colours: under 50%, 50-80%, 80-100%, 100-120%, over 120%\n")
    handle.write(f"{'layer':8} {'mean_%':>7} {'max_%':>7}\n")
    for name in layers:
        direction, pitch, adjustment = layers[name]
        capacity = tile / pitch * tile * (1 - adjustment)
        ratios = [demand[name][row][column] / capacity for row in range(rows) for column in range(columns)]
        handle.write(f"{name:8} {100 * sum(ratios) / len(ratios):7.1f} {100 * max(ratios):7.1f}\n")
    handle.write(f"\n{'tile x_um':>10} {'y_um':>7} {'layer':8} {'use_%':>6}\n")
    for ratio, name, x, y in hottest[:20]:
        handle.write(f"{x:10.0f} {y:7.0f} {name:8} {100 * ratio:6.1f}\n")

# Draw each tile in the colour of its busiest layer
# Guides overlap at their joints and around pins, so the figures read high: the router's own
# table, which counts every gcell, stays the measure of overflow.
bands = [(0.5, 0xe8f0e8), (0.8, 0xa8d8a0), (1.0, 0xf0e060), (1.2, 0xf09040), (99.0, 0xd02020)]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
band_layers = [layout.layer(db.LayerInfo(index + 1, 0)) for index in range(len(bands))]
macro_layer = layout.layer(db.LayerInfo(20, 0))
for row in range(rows):
    for column in range(columns):
        band = next(index for index, (limit, colour) in enumerate(bands) if usage[row][column] < limit)
        top.shapes(band_layers[band]).insert(db.DBox(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))
for x0, y0, x1, y1 in macros:
    top.shapes(macro_layer).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.zoom_fit()
view.clear_layers()
for index, (limit, colour) in enumerate(bands):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = "20/0@1"
node.frame_color = 0x4060a0
node.fill_color = 0x4060a0
node.dither_pattern = 1
node.width = 2
view.insert_layer(view.end_layers(), node)

box = top.dbbox()
height = 1600
width = max(400, int(height * box.width() / box.height()))
view.save_image(png, width, height)
print(f"Picture: {png}", flush=True)
