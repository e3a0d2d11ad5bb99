# Timing repair on the clock tree

source flow/backend.tcl
begin_stage 5_2_cts_repaired

read_views
read_db $build_dir/5_1_cts.odb
read_constraints $func_sdc
set_wire_parasitics
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the constraints again against the built tree
# The port budgets then count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
note "Before repair, with propagated clocks:"
report_corner_slack

# Repair setup in the functional mode
# The margin covers the half nanosecond or so that setup loses at global route.
repair_design
repair_timing -setup -setup_margin 0.3
buffer_failing_enables 0.3
repair_timing -setup -setup_margin 0.3

# Repair hold with scan_en free, at the slow and fast corners
# The shift paths need hold repair too, and they are timed only with scan_en free. Its own
# setup belongs to the 40 ns shift mode, so it is left out here. The margin covers the
# 0.1 ns of fast-corner hold that extraction takes from the placement estimate.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
note "Before hold repair, with scan_en free:"
report_corner_slack
repair_timing -hold -hold_margin 0.1
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# Legalize the new cells
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report timing, hold buffers and the tree
estimate_parasitics -placement
note "After repair:"
report_corner_slack
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
note "After repair, with scan_en free:"
report_corner_slack
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
report_hold_buffers
report_clock_insertion
report_setup_timing
write_db $build_dir/5_2_cts_repaired.odb

end_stage
