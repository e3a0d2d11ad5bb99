# Power grid

source flow/setup.tcl
begin_stage 3_pdn

read_views
read_db $build_dir/2_floorplan.odb

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# The Metal5 pitch stays under 47 um so that every net crosses the short VDD! stripes at the SRAMs' pin edge.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 37.8 -offset 9.45 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 18.9 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: their Metal4 supply pins up to the Metal5 straps
define_pdn_grid -name sram -macro -cells $macro_names -grid_over_boundary -halo 0
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# Check the macro and pin supplies, since cells join the rails only once they are on their rows
check_supplies -floorplanning

write_db $build_dir/3_pdn.odb
save_stage_image $report_dir/3_pdn.png

end_stage
