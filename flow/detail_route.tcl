# Detailed routing

source flow/backend.tcl
begin_stage 6_2_detail_route

read_views
read_db $build_dir/6_1_global_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_parasitics
set_propagated_clock [all_clocks]

# Route, with the router's own check at the end
detailed_route -output_drc $report_dir/6_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [count_route_violations $report_dir/6_2_route_drc.rpt]
note "Router violations: $violations"

# Repair antennas on the routed wires, and route the changed nets again
for {set round 0} {$round < 3} {incr round} {
  set antennas [check_antennas -report_file $report_dir/6_2_antennas.txt]
  note "Antenna violations: $antennas nets"
  if {!$antennas} break
  repair_antennas $antenna_cell -iterations 1 -ratio_margin 20
  global_connect
  detailed_route -output_drc $report_dir/6_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
  set violations [count_route_violations $report_dir/6_2_route_drc.rpt]
  note "Router violations: $violations"
}
if {$violations} {
  utl::error FLW 45 "$violations router violations are left, see $report_dir/6_2_route_drc.rpt"
}
write_db $build_dir/6_2_detail_route.odb

# Time the extracted wires
extract_corner_spefs $build_dir/6_2_detail_route
note "After detailed routing, extracted:"
report_corner_slack
report_clock_insertion
report_setup_timing

end_stage
