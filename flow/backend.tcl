# Back-end setup

source flow/setup.tcl

# Stage folders
# A trial run on a copy of the placement names its own folder and input database.
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
  set report_dir $build_dir/reports
  file mkdir $report_dir
}
set place_db $build_dir/4_place.odb
if {[info exists ::env(PLACE_DB)]} {
  set place_db $::env(PLACE_DB)
}
set view_dir $build_dir/views

# Pin eight threads, since the router's and the repairs' results depend on the count
set thread_count 8

# Route every clock net on Metal4 and Metal5
# The tree was balanced with these layers' resistance, a third of Metal2's, and the spine
# would otherwise take the lowest free layer.
set clock_layers Metal4-Metal5

# Cells of the back end
set spine_cell sg13g2_buf_16
set tap_cell sg13g2_buf_8
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Global-route capacity
# Metal1 carries no signal wire. The reductions on Metal2 and Metal3 keep the detailed
# router out of the crowded lower layers.
proc set_route_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Late arrival at the slow corner and early arrival at the fast corner of every clock sink
# A sink is a flop's clock pin or an SRAM clock pin. Each entry is {pin kind late early}.
proc clock_sink_arrivals {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set kind register
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_names} {
      set kind sram
    }
    lappend sinks [list [get_full_name $pin] $kind \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $sinks
}

# Report insertion delay and skew at the slow corner, with derates
# Insertion is the latest late arrival at a sink. Skew is the spread of the late arrivals
# over every sink, SRAM clock pins included.
proc report_clock_insertion {} {
  set register_times {}
  set sram_times {}
  set fast_times {}
  foreach sink [clock_sink_arrivals] {
    lassign $sink name kind late early
    if {$kind eq "sram"} {
      lappend sram_times $late
    } else {
      lappend register_times $late
    }
    lappend fast_times $early
  }
  set all_times [concat $register_times $sram_times]
  set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
  set sram_mean [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}]
  set insertion [tcl::mathfunc::max {*}$all_times]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_times]}]
  set lines [list \
    [format "%-34s %8s %8s %8s %8s" "Clock sinks, slow corner (ns)" sinks min mean max] \
    [format "%-34s %8d %8.3f %8.3f %8.3f" registers [llength $register_times] \
      [tcl::mathfunc::min {*}$register_times] $register_mean [tcl::mathfunc::max {*}$register_times]] \
    [format "%-34s %8d %8.3f %8.3f %8.3f" "SRAM clock pins" [llength $sram_times] \
      [tcl::mathfunc::min {*}$sram_times] $sram_mean [tcl::mathfunc::max {*}$sram_times]]]
  foreach line $lines {
    note $line
  }
  note [format "Insertion delay %.3f ns, skew %.3f ns over %d sinks, SRAM pins %.3f ns ahead of the register mean" \
    $insertion $skew [llength $all_times] [expr {$register_mean - $sram_mean}]]
  note [format "Fast corner, early: sinks from %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$fast_times] [tcl::mathfunc::max {*}$fast_times]]
}

# Report worst and total slack, setup and hold, at the slow and fast corners
proc report_corner_slack {} {
  foreach corner {slow fast} {
    set line [format "%-5s" $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::worst_slack -$side -scene $corner]
      set total [sta::total_negative_slack -$side -scene $corner]
      append line [format "  %s WNS %7.3f TNS %9.3f" $check $worst $total]
    }
    note "$line ns"
  }
}

# Count the hold buffers that timing repair left, against 8% of the standard-cell area
proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  note [format "Hold buffers: %d, %.0f um2, %.2f%% of %.0f um2 of cells (limit 8%%)" \
    $count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
}

# Draw the clock tree with KLayout, from the clock pin down through every buffer and gate
# Each load is joined to its driver by a straight line, coloured by the driver's part of the tree.
proc save_clock_image {png} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tree_file [file rootname $png].txt
  set handle [open $tree_file w]
  set core [$block getCoreArea]
  puts $handle "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $handle "macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
  }

  # Walk the clock network breadth first, stopping at register and SRAM clock pins
  set registers {}
  foreach register_pin [all_registers -clock_pins] {
    dict set registers [sta::sta_to_db_pin $register_pin] 1
  }
  set pin [$block findBTerm clk]
  set box [[lindex [$pin getBPins] 0] getBBox]
  set nets [list [list [$pin getNet] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] spine]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net x y kind
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      lassign [$iterm getAvgXY] found load_x load_y
      set load_x [expr {$load_x / double($dbu)}]
      set load_y [expr {$load_y / double($dbu)}]
      set trunk [expr {[string match clock_spine_* $name] || [string match clock_branch_* $name]}]
      if {[dict exists $registers $iterm]} {
        puts $handle "leaf $x $y $load_x $load_y"
        continue
      }
      puts $handle "[expr {$kind eq "spine" && !$trunk ? "tap" : $kind}] $x $y $load_x $load_y"
      if {[[$inst getMaster] isSequential]} {
        puts $handle "gate $load_x $load_y"
      }
      set next [expr {$trunk ? "spine" : ([string match clock_delay_* $name] ? "tap" : "tree")}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $load_x $load_y $next]
        }
      }
    }
  }
  close $handle
  if {[catch {exec $::env(PYTHON_EXE) flow/clock_image.py $tree_file $png 2>@1} message]} {
    utl::error FLW 41 "clock tree picture $png was not written: $message"
  }
  note "Picture: $png"
}

# Every net of the clock network, from the clock pin down to the register and SRAM clock pins
proc clock_network_nets {} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    dict set registers [sta::sta_to_db_pin $pin] 1
  }
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dict exists $registers $iterm]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Draw the global-route demand in 50 um tiles with KLayout, and tabulate the busiest tiles
# The map adds up the route guides of every net against the tracks that the layer
# adjustments leave, since the router's own heat map needs the GUI.
proc save_congestion_map {png} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set guide_file [file rootname $png].txt
  set handle [open $guide_file w]
  set die [$block getDieArea]
  puts $handle "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
  set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
  dict for {name adjustment} $adjustments {
    set layer [[ord::get_db_tech] findLayer $name]
    set direction [expr {[$layer getDirection] eq "VERTICAL" ? "V" : "H"}]
    set grid [$block findTrackGrid $layer]
    set pitch [expr {$direction eq "V" ? [lindex [$grid getGridPatternX 0] 2] : [lindex [$grid getGridPatternY 0] 2]}]
    puts $handle "layer $name $direction [expr {$pitch / double($dbu)}] $adjustment"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $handle "macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
  }
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $handle "guide [[$guide getLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
  }
  close $handle
  set table [file rootname $png]_tiles.txt
  if {[catch {exec $::env(PYTHON_EXE) flow/congestion_image.py $guide_file $png $table 2>@1} message]} {
    utl::error FLW 43 "congestion map $png was not written: $message"
  }
  file delete $guide_file
  note "Picture: $png"
  note [string trimright [read_text $table]]
}

# Buffer the enable of every clock gate whose setup slack is under a margin
# The gates sit with their registers, often 200 um from the enable logic, and repair_timing
# leaves that last wire on a weak driver. A buffer beside the driver takes the wire.
proc buffer_failing_enables {margin} {
  set gates {}
  foreach net [clock_network_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        dict set gates [$iterm getInst] 1
      }
    }
  }
  set count 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $gates [$iterm getInst]]} continue
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name enable_buffer -net_name enable_buffer_out
    incr count
  }
  note "Clock gate enables buffered: $count"
}

# Run the global router and keep its layer table in the stage report
proc route_globally {args} {
  utl::teeStringBegin
  set failed [catch {global_route {*}$args} message]
  set log [utl::teeStringEnd]
  set start [string last "\nLayer " $log]
  set table {}
  foreach line [split [string range $log $start end] \n] {
    if {[regexp {^(Layer |Metal|TopMetal|Total )} $line]} {
      lappend table $line
    }
  }
  note [join $table \n]
  if {$failed} {
    utl::error FLW 44 "global routing failed: $message"
  }
}

# Extract parasitics with the platform's rules, and write and read a SPEF for each corner
# The rules are nominal. The slow and fast corners take the capacitance spread of the kit's
# max and min rule sets, about 12% either way, and the cuts the resistances of the estimates.
proc extract_corner_spefs {prefix} {
  set tech [ord::get_db_tech]
  foreach {via ohms} {Via1 2.0 Via2 2.0 Via3 2.0 Via4 2.0 TopVia1 0.4 TopVia2 0.22} {
    [$tech findLayer $via] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef ${prefix}_typ.spef
  # Scale from the extracted values, since adjust_rc does not build on an earlier call
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${prefix}_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef ${prefix}_fast.spef
  foreach corner {slow fast typ} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  note "Parasitics: ${prefix}_slow.spef, ${prefix}_typ.spef, ${prefix}_fast.spef"
}

# Count the markers in a report of the router's checker
proc count_route_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 46 "the router wrote no report $report"
  }
  return [regexp -all -line {^\s*violation type:} [read_text $report]]
}
