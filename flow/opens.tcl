# Open nets and SRAM outputs after the ECO

source flow/backend.tcl
begin_stage 8_3_opens

read_views
read_db $build_dir/8_2_eco.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_parasitics
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# List the nets whose extraction does not reach every load
# The router's incremental passes can leave a spine net with a gap and no violation, which
# only the extracted network shows.
proc open_nets {spef name} {
  read_spef -name $name -corner typ $spef
  set report $::report_dir/8_3_opens_$name.txt
  report_parasitic_annotation -name $name -report_unannotated > $report
  set nets {}
  set inside 0
  foreach line [split [read_text $report] \n] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
      set inside 1
    } elseif {[regexp {^Found } $line]} {
      set inside 0
    } elseif {$inside && [regexp {^ (\S+)$} $line -> driver]} {
      set pin [get_pins -quiet $driver]
      if {[llength $pin] != 1} {
        utl::error FLW 54 "driver $driver in $report matches [llength $pin] pins"
      }
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  return [lsort -unique $nets]
}

# Find the open nets
set opens [open_nets $build_dir/8_2_eco_typ.spef eco]
note "Open nets in the ECO's extraction: [llength $opens] [join $opens {, }]"

# Find the SRAM outputs within 10% of their capacitance limit
# The ECO buffers one output of each SRAM a round, so a second output of the same macro can
# stay over its limit.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/8_2_eco_$corner.spef
}
set sram_output_limit 0.064
set_max_capacitance [expr {0.9 * $sram_output_limit}] [current_design]
report_check_types -max_capacitance -violators > $report_dir/8_3_opens_sram_outputs.txt
set_max_capacitance 1000 [current_design]
set sram_outputs {}
foreach line [split [read_text $report_dir/8_3_opens_sram_outputs.txt] \n] {
  if {[regexp {^(\S+/[AB]_DOUT\[\d+\])\s} $line -> name]} {
    lappend sram_outputs $name
  }
}
note "SRAM outputs within 10% of $sram_output_limit pF: [llength $sram_outputs] [join $sram_outputs {, }]"

# Buffer each such output beside its pin
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] 1
}
set touched $opens
set dbu [$block getDbUnitsPerMicron]
foreach name $sram_outputs {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name final_sram_buffer -net_name final_sram_buffer_out]
  set buffer [$block findInst [get_full_name $buffer]]
  foreach terminal {A X} {
    lappend touched [[[$buffer findITerm $terminal] getNet] getName]
  }
}
if {[llength $sram_outputs]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  remove_fillers
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Route the open and buffered nets again
set touched [lsort -unique $touched]
note "Nets to route again: [llength $touched]"
if {[llength $touched]} {
  remove_fillers
  set_route_adjustments
  global_route -start_incremental
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_globally -end_incremental -congestion_report_file $report_dir/8_3_opens_congestion.rpt -verbose
  set drc $report_dir/8_3_opens_route_drc.rpt
  detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1
  set antennas [check_antennas -report_file $report_dir/8_3_opens_antennas.txt]
  note "Router violations: [count_route_violations $drc], antenna violations: $antennas nets"
  for {set round 0} {$antennas && $round < 3} {incr round} {
    repair_antennas $antenna_cell -iterations 1 -ratio_margin 20
    global_connect
    detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1
    set antennas [check_antennas -report_file $report_dir/8_3_opens_antennas.txt]
    note "Router violations: [count_route_violations $drc], antenna violations after repair $round: $antennas nets"
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_supplies
}
set violations [expr {[llength $touched] ? [count_route_violations $drc] : 0}]
if {$violations} {
  utl::error FLW 55 "$violations router violations are left, see $drc"
}
set antennas [check_antennas -report_file $report_dir/8_3_opens_antennas.txt]
note "Antenna violations: $antennas nets"
if {$antennas} {
  utl::error FLW 56 "$antennas nets break the antenna rule, see $report_dir/8_3_opens_antennas.txt"
}

# Write the final database, DEF and netlist before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# Extract and stop on any net still open
extract_corner_spefs $build_dir/final
set opens [open_nets $build_dir/final_typ.spef final]
if {[llength $opens]} {
  utl::error FLW 57 "[llength $opens] nets are still open: [join $opens {, }]"
}
note "Open nets in the final extraction: 0"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_3_opens_electrical.txt
note "Electrical violations, antenna diodes counted as loads: [regexp -all {\(VIOLATED\)} [read_text $report_dir/8_3_opens_electrical.txt]]"
note "Final, extracted:"
report_corner_slack
report_clock_insertion
report_hold_buffers
report_setup_timing

# Draw the layout and stream the GDS
save_stage_image $report_dir/8_3_opens.png
set gds_files [list $cell_dir/gds/sg13g2_stdcell.gds]
foreach name $macro_names {
  lappend gds_files $sram_dir/gds/$name.gds
}
if {[catch {exec $::env(PYTHON_EXE) flow/stream_gds.py $build_dir/final.def $build_dir/final.gds --top $top \
  --map $kit_dir/libs.tech/klayout/tech/sg13g2.map --lef $tech_lef $cell_lef {*}$macro_lefs --gds {*}$gds_files 2>@1} message]} {
  utl::error FLW 47 "the GDS was not written: $message"
}
note [lindex [split [string trim $message] \n] end]

end_stage
