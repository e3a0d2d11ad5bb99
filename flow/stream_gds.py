# GDS stream from the final DEF

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
arguments = parser.parse_args()
print(f"Streaming {arguments.def_file}", flush=True)

# Read the DEF with the kit's layer map and the LEFs by their full paths
# A LEF path relative to the DEF's folder would be lost without an error, and the vias with it.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = arguments.map
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.produce_via_geometry = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_pins = True
config.produce_labels = True
config.produce_fills = True
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_lef_pins = False
config.produce_lef_labels = False
options.lefdef_config = config
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
print(f"DEF read: {top.child_instances()} instances in {arguments.top}, {vias} via cells", flush=True)
if not vias:
    raise SystemExit("the DEF gave no via cells, so the LEFs were not read")

# Empty the LEF abstracts and take the cells' layouts from their GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
kit_empty = set()
for path in arguments.gds:
    print(f"Merging {path}", flush=True)
    layout.read(path)
    source = db.Layout()
    source.read(path)
    kit_empty.update(cell.name for cell in source.each_cell() if cell.is_empty())

# Copy the top cell's tree alone, and stop on an empty or orphaned cell
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(arguments.top)
result_top.copy_tree(top)
# The SRAMs' GDS holds a few cells that are empty there too; only other empty cells are faults.
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in kit_empty]
orphans = [cell.name for cell in result.each_cell() if cell.name != arguments.top and cell.parent_cells() == 0]
if empty or orphans:
    raise SystemExit(f"cells without layout: {empty[:10]}, orphaned cells: {orphans[:10]}")
result.write(arguments.gds_file)
print(f"GDS: {arguments.gds_file}, {result.cells()} cells", flush=True)
