# Global placement and scan stitching

source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
begin_stage 4_1_global_place

read_views
read_db $build_dir/3_pdn.odb
read_constraints $func_sdc
set_wire_parasitics
set_dont_use $dont_use_cells

# Place the cells
# The macros take most of the utilization, so the cells alone fill about a quarter of the
# free rows. A target density of 0.6 keeps each unit compact instead of spreading it thin.
global_placement -density 0.6 -timing_driven -routability_driven

# Add the spare cells where the placer left the logic
# They take fixed places now, so that legalization works around them, and their flops join
# the chains below like every other scan flop.
add_spare_cells $report_dir/4_1_spares.txt

# Read the constraints again, which open the spare gates for timing
read_constraints $func_sdc

# Stitch the scan chains along the placed flops
stitch_scan_chains $report_dir/4_1_scan_chains.txt

# Hang the buffers that timing-driven placement added on the supplies, and keep the spares
global_connect
keep_spare_cells

# Check macros, supplies and constraints
# Cells are not on their rows yet, so the grid check covers macros and pins, and cells only by net.
check_macro_placement
check_supplies -floorplanning
check_constrained $report_dir/4_1_check_setup.txt

write_db $build_dir/4_1_global_place.odb
save_stage_image $report_dir/4_1_global_place.png

end_stage
