# Global routing and antenna repair

source flow/backend.tcl
begin_stage 6_1_global_route

read_views
read_db $build_dir/5_2_cts_repaired.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_parasitics
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# Route with the reduced lower layers, and map the demand
set_route_adjustments
route_globally -congestion_iterations 100 -congestion_report_file $report_dir/6_1_congestion.rpt -verbose
save_congestion_map $report_dir/6_1_congestion.png

# Repair antennas
repair_antennas $antenna_cell -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
note "Antenna violations after repair: [check_antennas -report_file $report_dir/6_1_antennas.txt] nets"

# Time the routed estimate
estimate_parasitics -global_routing
note "At global route:"
report_corner_slack

# Repair what the routes broke, and route the changed nets again
# Clock gate enables get no buffer here: on probe-gr-1 the buffers that the tree stage's
# rule put beside six queue slot gates' enable drivers added 0.2 ns each to wires that
# were short, and setup at this stage fell from -0.052 to -0.237 ns with them.
# The margins cover what detailed routing and extraction take from the routed estimate, up
# to 0.1 ns. A hold margin of 0.15 ns doubled the hold buffers and gained 3 ps at the end.
if {[sta::worst_slack -max] < 0.2 || [sta::worst_slack -min] < 0.1} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.2
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  repair_timing -hold -hold_margin 0.1
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  route_globally -end_incremental -congestion_report_file $report_dir/6_1_congestion_repair.rpt -verbose
  global_connect
  estimate_parasitics -global_routing
  note "At global route, after repair:"
  report_corner_slack

  # Repair setup once more on the routes of the changed nets
  # Legalization and the new routes take back part of what the first pass gained: on
  # probe-gr-1 its own estimate ended at +0.132 ns and the rerouted one at -0.052 ns, and a
  # second pass brought it to +0.072 ns.
  if {[sta::worst_slack -max] < 0.1} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.2
    detailed_placement
    route_globally -end_incremental -congestion_report_file $report_dir/6_1_congestion_repair2.rpt -verbose
    global_connect
    estimate_parasitics -global_routing
    note "At global route, after the second setup repair:"
    report_corner_slack
  }
}

# Stop before detailed routing while setup is clearly missed
if {[sta::worst_slack -max] < -0.1} {
  report_setup_timing
  utl::error FLW 49 "setup misses by [format %.3f [sta::worst_slack -max]] ns at global route"
}

# Report the spine's layers, the hold buffers and the tree
set spine_nets [list clk]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_spine_* [$inst getName]] || [string match clock_branch_* [$inst getName]]} {
    lappend spine_nets [[[$inst findITerm X] getNet] getName]
  }
}
report_wire_length -net $spine_nets -global_route -verbose -file $report_dir/6_1_spine_wires.txt
report_hold_buffers
report_clock_insertion
report_setup_timing
write_db $build_dir/6_1_global_route.odb

end_stage
