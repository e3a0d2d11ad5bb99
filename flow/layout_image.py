# Layout picture

import sys

import klayout.db as db
import klayout.lay as lay

def_file, png, *lef_files = sys.argv[1:]
print(f"Picture of {def_file}", flush=True)

# Read the DEF over the kit's LEFs, with cell outlines, blockages and wires
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_routing = True
config.produce_special_routing = True
config.produce_pins = True
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_via_geometry = False
config.produce_labels = False
config.produce_lef_labels = False
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)

# Mark the macros (over 50 um a side), which the outlines alone leave hollow
top = layout.top_cell()
macro_layer = layout.layer(db.LayerInfo(100, 0, "MACRO"))
for instance in top.each_inst():
    box = instance.bbox()
    if box.width() > 50000 and box.height() > 50000:
        top.shapes(macro_layer).insert(box)

# Set up the view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.zoom_fit()
view.clear_layers()

# Draw macros, cells, blockages, pins and the upper supply straps, but no rails or vias
styles = {
    "MACRO": (0xb0c4de, 0xb0c4de, 0),
    "OUTLINE": (0x404040, None, 1),
    "PLACEMENT_BLK": (0xff9900, 0xff9900, 5),
    "Metal5": (0xc8b0e0, None, 1),
    "TopMetal1": (0x90d0d0, None, 1),
    "Metal2.PIN": (0xd00000, 0xd00000, 0),
    "Metal3.PIN": (0xd00000, 0xd00000, 0),
}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles:
        continue
    frame, fill, pattern = styles[info.name]
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = frame
    node.fill_color = fill if fill is not None else frame
    node.dither_pattern = pattern if fill is not None else 1
    node.transparent = fill is None
    node.width = 1
    view.insert_layer(view.end_layers(), node)

box = layout.top_cell().bbox()
height = 1600
width = max(400, int(height * box.width() / box.height()))
view.save_image(png, width, height)
print(f"Picture: {png}", flush=True)
