# Fill, final database and GDS

source flow/backend.tcl
begin_stage 7_final

read_views
read_db $build_dir/6_2_detail_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# Fill the empty sites
# Only plain fill cells are used, because decap cells break the kit's Metal1 rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macro_placement
check_supplies
note "Antenna violations: [check_antennas -report_file $report_dir/7_final_antennas.txt] nets"

# Write the database, DEF and netlist before extraction, which drops the router's patches
# The ECO stage starts from these and writes the final database.
write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog -remove_cells $fill_cells $build_dir/7_final.v

# Time the extracted layout at each corner
extract_corner_spefs $build_dir/7_final
note "Final, extracted:"
report_corner_slack
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
note "Final, extracted, with scan_en free:"
report_corner_slack
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
report_hold_buffers
report_clock_insertion
report_setup_timing

# Stream the GDS from the final DEF with the kit's layer map and the cells' own layouts
set gds_files [list $cell_dir/gds/sg13g2_stdcell.gds]
foreach name $macro_names {
  lappend gds_files $sram_dir/gds/$name.gds
}
if {[catch {exec $::env(PYTHON_EXE) flow/stream_gds.py $build_dir/7_final.def $build_dir/7_final.gds --top $top \
  --map $kit_dir/libs.tech/klayout/tech/sg13g2.map --lef $tech_lef $cell_lef {*}$macro_lefs --gds {*}$gds_files 2>@1} message]} {
  utl::error FLW 47 "the GDS was not written: $message"
}
note [lindex [split [string trim $message] \n] end]

end_stage
