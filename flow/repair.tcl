# Last repairs after the ECO: open nets, capacitance, edges, long wires and SRAM pins

source flow/backend.tcl
begin_stage 8_2_repair

read_views
read_db $build_dir/8_1_eco.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_parasitics
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells from before this stage, which legalization keeps in place unless resized
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] 1
}

# List the open nets of a database in a session of its own
# The router's incremental passes can leave a spine net with a gap and no violation, which
# only the extracted network shows. Extraction drops the router's patches, so the database
# under work is written and extracted by another OpenROAD run.
proc open_nets {database} {
  set output $::report_dir/[file rootname [file tail $database]]_open_nets.txt
  if {[catch {exec env OPEN_NETS_DB=$database OPEN_NETS_OUT=$output \
    openroad -no_init -exit flow/open_nets.tcl >$::report_dir/8_2_repair_check.log 2>@1} message]} {
    utl::error FLW 58 "the open net check of $database failed: $message"
  }
  return [split [string trim [read_text $output]] \n]
}

# Find the open nets
set touched [open_nets $build_dir/8_1_eco.odb]
note "Open nets in the ECO's database: [llength $touched] [join $touched {, }]"

# Find the SRAM outputs within 10% of their capacitance limit
# The ECO buffers one output of each SRAM a round, so a second output of the same macro can
# stay over its limit.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/8_1_eco_$corner.spef
}
set sram_output_limit 0.064
set_max_capacitance [expr {0.9 * $sram_output_limit}] [current_design]
report_check_types -max_capacitance -violators > $report_dir/8_2_repair_sram_outputs.txt
set_max_capacitance 1000 [current_design]
set sram_outputs {}
foreach line [split [read_text $report_dir/8_2_repair_sram_outputs.txt] \n] {
  if {[regexp {^(\S+/[AB]_DOUT\[\d+\])\s} $line -> name]} {
    lappend sram_outputs $name
  }
}
note "SRAM outputs within 10% of $sram_output_limit pF: [llength $sram_outputs] [join $sram_outputs {, }]"

# Start the incremental route ahead of every edit, so that it routes the new nets too
remove_fillers
set_route_adjustments
global_route -start_incremental
set incremental 1

# Upsize the drivers over their capacitance or transition limit
# Rerouting the ECO's nets can push a driver that was under the ECO's margin over its limit,
# and a buffer that the ECO added drives a net that only this extraction shows. Each round
# upsizes every such driver by one step and times the same extracted nets again. Transitions
# are held to 80% of the SDC's data limit and 90% of its clock limit, because an upsized
# driver's nets are routed again (on final-3 a buffer at 0.97 ns before the route reached
# 1.07 ns after it, and on trial-2b a data pin reached 1.019 ns).
set slew_limits {}
foreach line [split [read_text $func_sdc] \n] {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
    dict set slew_limits data $value
  } elseif {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[get_clocks clk\]} $line -> value]} {
    dict set slew_limits clock $value
  }
}
if {[dict size $slew_limits] != 2} {
  utl::error FLW 59 "$func_sdc sets no data and clock transition limit"
}
proc limit_drivers {} {
  set drivers {}
  set_max_transition [expr {0.8 * [dict get $::slew_limits data]}] [current_design]
  set_max_transition -clock_path [expr {0.9 * [dict get $::slew_limits clock]}] [get_clocks clk]
  report_check_types -max_capacitance -violators > $::report_dir/8_2_repair_capacitance.txt
  foreach line [split [read_text $::report_dir/8_2_repair_capacitance.txt] \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] && ![regexp {/[AB]_DOUT\[\d+\]$} $name]} {
      lappend drivers [[sta::sta_to_db_pin [get_pins $name]] getInst]
    }
  }
  report_check_types -max_slew -violators > $::report_dir/8_2_repair_slew.txt
  set_max_transition [dict get $::slew_limits data] [current_design]
  set_max_transition -clock_path [dict get $::slew_limits clock] [get_clocks clk]
  foreach line [split [read_text $::report_dir/8_2_repair_slew.txt] \n] {
    if {[regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> name] && ![regexp {/[AB]_DOUT\[\d+\]$} $name]} {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {![$iterm isOutputSignal]} {
        set input $iterm
        set iterm {}
        foreach other [[$input getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set iterm $other
          }
        }
      }
      if {$iterm ne "" && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  return [lsort -unique $drivers]
}
set resized {}
for {set round 0} {$round < 4} {incr round} {
  set upsized 0
  foreach inst [limit_drivers] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> base size]} continue
    foreach larger {2 4 8 16} {
      if {$larger > $size && "$base$larger" ni $dont_use_cells && [[ord::get_db] findMaster $base$larger] ne "NULL"} {
        replace_cell [$inst getName] $base$larger
        lappend resized $inst
        incr upsized
        note "Upsized [$inst getName] from $master to $base$larger"
        break
      }
    }
  }
  if {!$upsized} break
}

# The output pin that drives a net, or an empty string
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The next larger size of a cell that repair may use, or an empty string
proc larger_master {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> base size]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && "$base$larger" ni $::dont_use_cells && [[ord::get_db] findMaster $base$larger] ne "NULL"} {
      return $base$larger
    }
  }
  return ""
}

# Buffer the SRAM inputs at the end of a long wire
# On trial-2b an address wire of about 820 um from a buf_16 to accumulator macro 3 reached
# 0.6336 ns at slow, 0.5376 ns at typical (limit 0.476) and 0.4526 ns at fast (limit 0.38),
# and no larger driver helps a wire-bound edge. The SRAMs' limits are 0.5952, 0.476 and
# 0.38 ns, so 0.40 ns at slow leaves each corner about 15% for the reroute. Every SRAM
# input over it gets a buf_4 beside its pin, which drives only the pin, and the long wire
# then ends on that buffer's input, under the cells' 1.0 ns limit.
set sram_input_threshold 0.40
proc slow_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set sram_inputs {}
foreach name $macro_names {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $name} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [slow_slew $pin]
      if {$slew > $sram_input_threshold} {
        lappend sram_inputs [list $iterm $pin $slew]
      }
    }
  }
}
note "SRAM inputs over $sram_input_threshold ns at slow: [llength $sram_inputs] [join [lmap item $sram_inputs {format %s:%.3f [get_full_name [lindex $item 1]] [lindex $item 2]}] {, }]"
set buffered_inputs {}
foreach item $sram_inputs {
  lassign $item iterm pin slew
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name final_sram_input_buffer -net_name final_sram_input_buffer_out]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend buffered_inputs $buffer
  foreach terminal {A X} {
    lappend touched [[[$buffer findITerm $terminal] getNet] getName]
  }
  note [format "Buffered %s (%.3f ns at slow) with %s" [get_full_name $pin] $slew [$buffer getName]]
}

# Sharpen the clock edges and the SRAM input edges
# Sign-off holds clock pins to 150 ps at the typical corner and SRAM inputs to their own limits
# at every corner, which this stage times only at slow and fast. On release-3 a clock pin at
# 0.26 ns at slow reached 157 ps at typical, and an SRAM address pin at 0.58 ns at slow reached
# 0.41 ns against 0.38 ns at fast. Each round upsizes the driver of every clock pin over 0.22 ns
# and every SRAM input over 0.45 ns at slow by one step.
proc edge_drivers {} {
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set limit 0.45
    } elseif {[$net getSigType] eq "CLOCK"} {
      set limit 0.22
    } else {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![[[$other getInst] getMaster] isBlock]} {
        lappend drivers [$other getInst]
      }
    }
  }
  return [lsort -unique $drivers]
}
for {set round 0} {$round < 3} {incr round} {
  set upsized 0
  foreach inst [edge_drivers] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> base size]} continue
    foreach larger {2 4 8 16} {
      if {$larger > $size && "$base$larger" ni $dont_use_cells && [[ord::get_db] findMaster $base$larger] ne "NULL"} {
        replace_cell [$inst getName] $base$larger
        lappend resized $inst
        incr upsized
        note "Sharpened [$inst getName] from $master to $base$larger"
        break
      }
    }
  }
  note "Edge round $round: $upsized drivers upsized"
  if {!$upsized} break
}
set resized [lsort -unique $resized]
set left [limit_drivers]
note "Drivers still over a limit before routing: [llength $left] [join [lmap inst $left {$inst getName}] {, }]"

# Split the wires that the largest driver cannot bring under the slew limit
# On trial-2b a data pin reached 1.019 ns at slow, against 1.0, after the reroute of a long net.
# A pin over 80% of the limit whose driver has no larger size gets a buf_8 halfway between
# the driver and the pin, driving that pin and the net's other pins over the limit.
set over_pins {}
foreach line [split [read_text $report_dir/8_2_repair_slew.txt] \n] {
  if {[regexp {^(\S+/\S+)\s.*\(VIOLATED\)} $line -> name] && ![regexp {/[AB]_DOUT\[\d+\]$} $name]} {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      dict lappend over_pins [[$iterm getNet] getName] $iterm
    }
  }
}
set split_nets 0
dict for {net_name iterms} $over_pins {
  set net [$block findNet $net_name]
  set driver [driver_iterm $net]
  if {$driver eq "" || [$driver getInst] ni $left} continue
  set master [[[$driver getInst] getMaster] getName]
  if {[larger_master $master] ne ""} continue
  lassign [$driver getAvgXY] found dx dy
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $iterms]
  set x [expr {($dx + $sx / $count) / 2.0 / $dbu}]
  set y [expr {($dy + $sy / $count) / 2.0 / $dbu}]
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
    -buffer_name final_split_buffer -net_name final_split_buffer_out]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend buffered_inputs $buffer
  foreach terminal {A X} {
    lappend touched [[[$buffer findITerm $terminal] getNet] getName]
  }
  incr split_nets
  note [format "Split net %s of %s (%s) at %.1f %.1f um with %s for %d pins" $net_name \
    [[$driver getInst] getName] $master $x $y [$buffer getName] $count]
}
note "Nets split by a buffer: $split_nets"

# Delay further the chain outputs that the abutted pair needs
# The flat timing of two abutted instances of final-3 missed hold by 22 ps on config_out_valid,
# whose own hold at the port was 0.139 ns, because the east instance clocks its input register
# later than its mean. An ECO delay cell before an output under 0.2 ns of fast hold takes the
# next delay cell of the same footprint, so no cell moves and only its two nets are routed again.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set output_margin 0.2
foreach port [get_ports {sample_out_* config_out_* report_out_*}] {
  set name [get_full_name $port]
  set slack 1e9
  foreach path_end [find_timing_paths -to $port -path_delay min -scenes fast -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path_end slack])}]
  }
  if {$slack >= $output_margin} continue
  set buffer [driver_inst [[$block findBTerm $name] getNet]]
  set delay [expr {$buffer eq "" ? "" : [driver_inst [[$buffer findITerm A] getNet]]}]
  if {$delay eq "" || ![string match eco_output_delay* [$delay getName]] \
      || [[$delay getMaster] getName] ne "sg13g2_dlygate4sd1_1"} {
    note [format "Output %s: hold %.3f ns at fast, no delay cell to swap" $name $slack]
    continue
  }
  replace_cell [$delay getName] sg13g2_dlygate4sd2_1
  foreach terminal {A X} {
    lappend touched [[[$delay findITerm $terminal] getNet] getName]
  }
  set after 1e9
  foreach path_end [find_timing_paths -to $port -path_delay min -scenes fast -group_path_count 1] {
    set after [expr {min($after, [get_property $path_end slack])}]
  }
  note [format "Output %s: hold %.3f ns at fast, %.3f ns with %s as sg13g2_dlygate4sd2_1" $name $slack $after [$delay getName]]
}

# Buffer each SRAM output beside its pin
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
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
if {[llength $sram_outputs] || [llength $buffered_inputs] || [llength $resized]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before_insts [$inst getName]] && $inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Route the open and buffered nets again, until no net is open
set drc $report_dir/8_2_repair_route_drc.rpt
for {set round 0} {[llength $touched] && $round < 3} {incr round} {
  note "Round $round, nets to route again: [join [lsort -unique $touched] {, }]"
  if {!$incremental} {
    remove_fillers
    set_route_adjustments
    global_route -start_incremental
  }
  set incremental 0
  foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_globally -end_incremental -congestion_report_file $report_dir/8_2_repair_congestion.rpt -verbose
  detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1
  set antennas [check_antennas -report_file $report_dir/8_2_repair_antennas.txt]
  note "Router violations: [count_route_violations $drc], antenna violations: $antennas nets"
  for {set repair 0} {$antennas && $repair < 3} {incr repair} {
    repair_antennas $antenna_cell -iterations 1 -ratio_margin 20
    global_connect
    detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1
    set antennas [check_antennas -report_file $report_dir/8_2_repair_antennas.txt]
    note "Router violations: [count_route_violations $drc], antenna violations after repair $repair: $antennas nets"
  }
  filler_placement $fill_cells
  global_connect
  write_db $build_dir/8_2_repair_check.odb
  set touched [open_nets $build_dir/8_2_repair_check.odb]
  note "Open nets after round $round: [llength $touched] [join $touched {, }]"
}
if {[llength $touched]} {
  utl::error FLW 57 "[llength $touched] nets are still open: [join $touched {, }]"
}
if {$incremental} {
  route_globally -end_incremental -congestion_report_file $report_dir/8_2_repair_congestion.rpt -verbose
  filler_placement $fill_cells
  global_connect
}
file delete -force $build_dir/8_2_repair_check.odb
check_placement -verbose
check_supplies
if {[file exists $drc] && [count_route_violations $drc]} {
  utl::error FLW 55 "[count_route_violations $drc] router violations are left, see $drc"
}
set antennas [check_antennas -report_file $report_dir/8_2_repair_antennas.txt]
note "Antenna violations: $antennas nets"
if {$antennas} {
  utl::error FLW 56 "$antennas nets break the antenna rule, see $report_dir/8_2_repair_antennas.txt"
}

# Write the final database, DEF and netlist before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# Extract, and time and count what is left
extract_corner_spefs $build_dir/final
note "Final, extracted:"
report_corner_slack
report_clock_insertion
report_hold_buffers
report_setup_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_2_repair_electrical.txt
note "Electrical violations, antenna diodes counted as loads: [regexp -all {\(VIOLATED\)} [read_text $report_dir/8_2_repair_electrical.txt]]"

# Draw the layout and stream the GDS
save_stage_image $report_dir/8_2_repair.png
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
