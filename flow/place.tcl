# Placement repair and legalization

source flow/setup.tcl
begin_stage 4_place

read_views
read_db $build_dir/4_1_global_place.odb
read_constraints $func_sdc
set_wire_parasitics
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Free scan_en while repairing
# Under case analysis it is a constant, which buffer_ports and repair_design both skip,
# and its net reaches every scan flop. Timing below holds it low again.
unset_case_analysis [get_ports scan_en]

# Buffer the ports
buffer_ports

# Repair slew, capacitance and fanout
# The margins leave room for the wire that legalization adds. Without them one SRAM
# output ended just over its capacitance limit.
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Check macros and supplies
check_macro_placement
check_supplies

write_db $build_dir/4_place.odb

# Count cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
note [format "Placed %d cells, %.0f um2, and %.0f um2 of SRAMs: utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Report timing at the slow corner
estimate_parasitics -placement
report_setup_timing
save_stage_image $report_dir/4_place.png

end_stage
