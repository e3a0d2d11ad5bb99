# Pin placement

# Chain pins from bottom to top, named by their west inputs
set chain_pins {}
foreach pattern {sample_in_data* sample_in_valid config_in_flit* config_in_valid config_in_last report_in_data* report_in_valid} {
  foreach port [sorted_names [get_ports $pattern]] {
    lappend chain_pins $port
  }
}

# Centre them in the lower half of the main band on Metal3, ten tracks apart
set metal3_pitch [lindex [dict get $tracks Metal3 Y] 1]
set chain_pitch [expr {10 * $metal3_pitch}]
set band_bottom [expr {$core_y0 + $snapshot_height + $macro_halo}]
set band_middle [expr {$core_y0 + $snapshot_height + $main_height / 2}]
set chain_span [expr {([llength $chain_pins] - 1) * $chain_pitch}]
if {$chain_span > $band_middle - $band_bottom} {
  utl::error FLW 20 "[llength $chain_pins] chain pins need $chain_span um, the lower main band has [expr {$band_middle - $band_bottom}] um"
}
set y [snap_down [expr {($band_bottom + $band_middle - $chain_span) / 2}] $metal3_pitch]
note [format "Chain pins: %d a side on Metal3 from y = %.2f to %.2f um, %.2f um apart" \
  [llength $chain_pins] $y [expr {$y + $chain_span}] $chain_pitch]

# Place each west pin and its east counterpart at the same offset
set pin_size [list 1.0 0.24]
foreach west $chain_pins {
  set east [string map {_in_ _out_} $west]
  if {[get_ports -quiet $east] eq ""} {
    utl::error FLW 21 "$west has no east counterpart $east"
  }
  place_pin -pin_name $west -layer Metal3 -location [list 0 $y] -pin_size $pin_size -force_to_die_boundary
  place_pin -pin_name $east -layer Metal3 -location [list $die_width $y] -pin_size $pin_size -force_to_die_boundary
  set y [expr {$y + $chain_pitch}]
}

# South pins, west to east, with the clock in the middle of the snapshot gap
set south_pins {}
foreach pattern {scan_in* scan_en rst_n clk instance_id* scan_out*} {
  foreach port [sorted_names [get_ports $pattern]] {
    lappend south_pins $port
  }
}
set metal2_pitch [lindex [dict get $tracks Metal2 X] 1]
set south_pitch [expr {10 * $metal2_pitch}]
set south_span [expr {([llength $south_pins] - 1) * $south_pitch}]
if {$south_span > $snapshot_gap - 2 * $macro_halo} {
  utl::error FLW 22 "[llength $south_pins] south pins need $south_span um, the snapshot gap has [expr {$snapshot_gap - 2 * $macro_halo}] um"
}
set x [snap_down [expr {$core_x0 + $core_width / 2 - $south_span / 2}] $metal2_pitch]
note [format "South pins: %d on Metal2 from x = %.2f to %.2f um, %.2f um apart" \
  [llength $south_pins] $x [expr {$x + $south_span}] $south_pitch]
foreach port $south_pins {
  place_pin -pin_name $port -layer Metal2 -location [list $x 0] -pin_size [list 0.24 1.0] -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}

# Check the mirror in the database: same layer, same offset, opposite edges
foreach west $chain_pins {
  set east [string map {_in_ _out_} $west]
  set boxes {}
  foreach name [list $west $east] {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lappend boxes [list [[$box getTechLayer] getName] [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
  lassign $boxes west_box east_box
  if {[lrange $west_box 0 2] ne [lrange $east_box 0 2] || [lindex $west_box 3] != 0 ||
      [lindex $east_box 4] != round($die_width * $dbu)} {
    utl::error FLW 24 "$east does not mirror $west: $west_box against $east_box"
  }
}

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 23 "ports without a pin: $unplaced"
}
