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
  return [list $insertion $skew]
}

# Report worst and total slack, setup and hold, at the slow and fast corners
proc report_slack {} {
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
