# Clock tree with a scripted spine

source flow/backend.tcl
begin_stage 5_1_cts

read_views
read_db $place_db
read_constraints $func_sdc
set_wire_parasitics
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Add a placed cell
proc add_cell {name cell x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Add a clock net driven by a cell's output
proc add_clock_net {inst} {
  set net [odb::dbNet_create $::block [$inst getName]_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

# Find the macros and the channels between them
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_middle [expr {($core_x0 + $core_x1) / 2}]
set accumulators {}
set snapshots {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set entry [list $inst [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[$master getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
    lappend accumulators $entry
  } else {
    lappend snapshots $entry
  }
}
set west_x1 $core_x0
set east_x0 $core_x1
set row_bottoms {}
set row_tops {}
foreach entry $accumulators {
  lassign $entry inst x0 y0 x1 y1
  if {$x0 < $core_middle} {
    set west_x1 [expr {max($west_x1, $x1)}]
  } else {
    set east_x0 [expr {min($east_x0, $x0)}]
  }
  lappend row_bottoms $y0
  lappend row_tops $y1
}
set row_bottoms [lsort -real -unique $row_bottoms]
set row_tops [lsort -real -unique $row_tops]
set snapshot_west_x1 $core_x0
set snapshot_east_x0 $core_x1
set main_y0 $core_y0
foreach entry $snapshots {
  lassign $entry inst x0 y0 x1 y1
  if {$x0 < $core_middle} {
    set snapshot_west_x1 $x1
  } else {
    set snapshot_east_x0 $x0
  }
  set main_y0 [expr {max($main_y0, $y1)}]
}
set main_y1 [lindex $row_bottoms 0]
set c1_y0 [lindex $row_tops 1]
set c1_y1 [lindex $row_bottoms 2]
set c1_middle [expr {($c1_y0 + $c1_y1) / 2}]
set centre_x [expr {($west_x1 + $east_x0) / 2}]
note [format "Main band y %.1f to %.1f, centre channel x %.1f to %.1f, C1 y %.1f to %.1f um" \
  $main_y0 $main_y1 $west_x1 $east_x0 $c1_y0 $c1_y1]

# Find the clock pin and its sinks
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set register_sinks {}
set sram_sinks {}
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set entry [list $iterm [microns $x] [microns $y]]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_sinks $entry
  } else {
    lappend register_sinks $entry
  }
}
note "Clock pin at x = [format %.2f $pin_x] um drives [llength $register_sinks] flops and clock gates and [llength $sram_sinks] SRAM clock pins"

# Lay out the spine
# It climbs from the pin through the snapshot gap, the main band and the centre channel to
# C1, and branches along C1 to the SRAM pin columns, with a node about every 500 um.
set sram_west_x 0.0
set sram_east_x 0.0
set west_pins 0
set east_pins 0
foreach entry $sram_sinks {
  lassign $entry iterm x y
  if {$x < $core_middle} {
    set sram_west_x [expr {$sram_west_x + $x}]
    incr west_pins
  } else {
    set sram_east_x [expr {$sram_east_x + $x}]
    incr east_pins
  }
}
set sram_west_x [expr {$sram_west_x / $west_pins}]
set sram_east_x [expr {$sram_east_x / $east_pins}]
set spine_steps [expr {max(1, round(($c1_middle - ($core_y0 + 100)) / 500.0))}]
set spine_nodes [list 0 $pin_x [expr {$core_y0 + 100}] pin]
for {set step 1} {$step <= $spine_steps} {incr step} {
  set y [expr {$core_y0 + 100 + $step * ($c1_middle - $core_y0 - 100) / $spine_steps}]
  lappend spine_nodes $step $centre_x $y [expr {$step - 1}]
}
lappend spine_nodes west $sram_west_x $c1_middle $spine_steps
lappend spine_nodes east $sram_east_x $c1_middle $spine_steps

# Build the spine
set spine {}
foreach {node x y parent} $spine_nodes {
  set inst [add_cell clock_spine_$node $spine_cell $x $y]
  dict set spine $node [list $inst [add_clock_net $inst] $x $y]
  if {$parent eq "pin"} {
    [$inst findITerm A] connect $clock_net
  } else {
    [$inst findITerm A] connect [lindex [dict get $spine $parent] 1]
  }
  note [format "Spine node %-5s at (%7.1f, %7.1f) from %s" $node $x $y $parent]
}

# Cut the free area into tap regions: {name x0 y0 x1 y1}
set regions [list south $snapshot_west_x1 $core_y0 $snapshot_east_x0 $main_y0]
set main_height [expr {($main_y1 - $main_y0) / 2}]
set column_width [expr {($core_x1 - $core_x0) / 4}]
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    lappend regions main_${row}_$column \
      [expr {$core_x0 + $column * $column_width}] [expr {$main_y0 + $row * $main_height}] \
      [expr {$core_x0 + ($column + 1) * $column_width}] [expr {$main_y0 + ($row + 1) * $main_height}]
  }
}
set centre_height [expr {($c1_y0 - $main_y1) / 2}]
for {set row 0} {$row < 2} {incr row} {
  lappend regions centre_$row $west_x1 [expr {$main_y1 + $row * $centre_height}] \
    $east_x0 [expr {$main_y1 + ($row + 1) * $centre_height}]
}
for {set column 0} {$column < 4} {incr column} {
  lappend regions c1_$column [expr {$core_x0 + $column * $column_width}] $c1_y0 \
    [expr {$core_x0 + ($column + 1) * $column_width}] $c1_y1
}
lappend regions north $west_x1 $c1_y1 $east_x0 $core_y1

# Sort the flops and clock gates into the regions
set region_sinks {}
foreach entry $register_sinks {
  lassign $entry iterm x y
  set best {}
  set best_distance inf
  foreach {name x0 y0 x1 y1} $regions {
    set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  dict lappend region_sinks $best $entry
}

# Group the SRAM clock pins that lie within 250 um of each other
set sram_groups {}
foreach entry [lsort -real -index 2 [lsort -real -index 1 $sram_sinks]] {
  lassign $entry iterm x y
  set placed 0
  dict for {name group} $sram_groups {
    lassign [lindex $group 0] first_iterm first_x first_y
    if {abs($x - $first_x) + abs($y - $first_y) < 250} {
      dict lappend sram_groups $name $entry
      set placed 1
      break
    }
  }
  if {!$placed} {
    dict set sram_groups sram_[dict size $sram_groups] [list $entry]
  }
}

# Place a tap buffer at the middle of its sinks and hang it on the nearest spine node
set taps {}
foreach {kind groups} [list register $region_sinks sram $sram_groups] {
  dict for {name entries} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
      lassign $entry iterm x y
      # Move an SRAM pin 60 um out from its macro edge, onto the rows in front of it
      if {$kind eq "sram"} {
        set box [[$iterm getInst] getBBox]
        set y [expr {abs($y - [microns [$box yMin]]) < abs($y - [microns [$box yMax]]) ? $y - 60 : $y + 60}]
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $entries]}]
    set y [expr {$sum_y / [llength $entries]}]
    set best {}
    set best_distance inf
    dict for {node values} $spine {
      lassign $values node_inst node_net node_x node_y
      set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
      if {$distance < $best_distance} {
        set best $node
        set best_distance $distance
      }
    }
    set inst [add_cell clock_tap_$name $tap_cell $x $y]
    set net [add_clock_net $inst]
    [$inst findITerm A] connect [lindex [dict get $spine $best] 1]
    foreach entry $entries {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    dict set taps $name [list $kind $inst $net $best $best_distance [llength $entries]]
  }
}

# Check the fanout of every spine net
foreach net_name [concat clk [lmap {node values} $spine {string cat clock_spine_${node}_out}]] {
  set net [$block findNet $net_name]
  set loads [expr {[llength [$net getITerms]] - ($net_name ne "clk")}]
  if {$loads > 8} {
    utl::error FLW 40 "$net_name drives $loads loads, over the kit's fanout limit of 8"
  }
}

# Balance the taps
# Every register tap is delayed to the arrival of the farthest one. An SRAM tap gets 0.2 ns
# more, on the way to 0.3 ns ahead of the register mean, and is trimmed below the tree.
set delay_cells {
  sg13g2_dlygate4sd3_1 0.62
  sg13g2_dlygate4sd2_1 0.33
  sg13g2_dlygate4sd1_1 0.25
  sg13g2_buf_2 0.14
}
proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Put a delay cell in front of a pin
proc add_delay {pin cell name} {
  set inst [get_cells -of_objects [get_pins $pin]]
  lassign [[[ord::get_db_block] findInst [get_full_name $inst]] getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [microns $x] [microns $y]] \
    -buffer_name $name -net_name ${name}_out
}

# Choose the longest delay cell that fits a gap, or none
proc delay_cell_for {gap} {
  foreach {cell delay} $::delay_cells {
    if {$delay <= $gap + 0.03} {
      return $cell
    }
  }
  return {}
}

estimate_parasitics -placement
set first_arrivals {}
set farthest 0.0
dict for {name values} $taps {
  lassign $values kind inst
  set arrival [pin_arrival [$inst getName]/A]
  dict set first_arrivals $name $arrival
  if {$kind eq "register"} {
    set farthest [expr {max($farthest, $arrival)}]
  }
}
set tap_targets {}
dict for {name values} $taps {
  set kind [lindex $values 0]
  dict set tap_targets $name [expr {$kind eq "register" ? $farthest : $farthest + 0.2}]
}
set added {}
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  dict for {name values} $taps {
    set inst [lindex $values 1]
    set gap [expr {[dict get $tap_targets $name] - [pin_arrival [$inst getName]/A]}]
    set cell [delay_cell_for $gap]
    if {$cell eq "" || $gap < 0.07} continue
    set count [expr {[dict exists $added $name] ? [llength [dict get $added $name]] : 0}]
    add_delay [$inst getName]/A $cell clock_delay_${name}_$count
    dict lappend added $name $cell
    incr changed
  }
  if {!$changed} break
  estimate_parasitics -placement
}

# Print the tap table
set lines [list [format "%-10s %-8s %6s %6s %8s %9s %8s %8s  %s" \
  tap kind sinks node wire_um first_ns target_ns final_ns "delay cells"]]
dict for {name values} $taps {
  lassign $values kind inst net node distance sinks
  set cells {}
  if {[dict exists $added $name]} {
    set cells [lmap cell [dict get $added $name] {string map {sg13g2_ ""} $cell}]
  }
  lappend lines [format "%-10s %-8s %6d %6s %8.0f %9.3f %8.3f %8.3f  %s" $name $kind $sinks $node $distance \
    [dict get $first_arrivals $name] [dict get $tap_targets $name] [pin_arrival [$inst getName]/A] $cells]
}
set handle [open $report_dir/5_1_taps.txt w]
puts $handle [join $lines \n]
close $handle
note "Tap arrivals at the slow corner, late, at each tap buffer's input:"
note [join $lines \n]

# Find the clock gates behind the register taps
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set tap_nets {}
set gated_nets {}
dict for {name values} $taps {
  lassign $values kind inst net
  if {$kind ne "register"} continue
  lappend tap_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set gate [$iterm getInst]
    if {$gate eq $inst || [dict exists $register_pins [$gate getName]/[[$iterm getMTerm] getName]]} continue
    foreach output [$gate getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend gated_nets [[$output getNet] getName]
      }
    }
  }
}
note "Tree below [llength $tap_nets] register taps and [llength $gated_nets] clock gates"

# Build the tree below the taps
# Clusters of eight keep every net within the kit's fanout limit.
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets] \
  -buf_list $tree_cells -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -obstruction_aware -apply_ndr none -repair_clock_nets

# Legalize the spine, taps and tree
detailed_placement
estimate_parasitics -placement
report_clock_insertion
write_db $build_dir/5_1_cts_trial.odb
