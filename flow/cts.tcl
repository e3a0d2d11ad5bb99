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

# Find the nearest region to a point, and the point pulled 45 um inside it
proc nearest_region {x y} {
  set best {}
  set best_distance inf
  foreach {name x0 y0 x1 y1} $::regions {
    set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$distance < $best_distance} {
      set best [list $name [expr {min(max($x, $x0 + 45), $x1 - 45)}] [expr {min(max($y, $y0 + 45), $y1 - 45)}]]
      set best_distance $distance
    }
  }
  return $best
}

# Move each large, wide clock gate to the middle of its registers
# The placer leaves a gate near its enable logic, up to 1.2 mm from its farthest register,
# and the tree below the gate then sets the insertion delay. A gate with 32 registers or
# fewer stays, since its enable path has less slack than its short tree needs.
set clock_net [[$block findBTerm clk] getNet]
set register_masters {}
foreach pin [all_registers -clock_pins] {
  dict set register_masters [get_property [get_cells -of_objects $pin] ref_name] 1
}
set gate_nets {}
set gate_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {[dict exists $register_masters [[$gate getMaster] getName]]} continue
  foreach output [$gate getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      dict set gate_nets $gate [$output getNet]
      dict set gate_clock_pins $gate [[$iterm getMTerm] getName]
    }
  }
}
set moved 0
dict for {gate net} $gate_nets {
  set xs {}
  set ys {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    lassign [$load getAvgXY] found x y
    lappend xs [microns $x]
    lappend ys [microns $y]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  if {[llength $xs] <= 32 || ($x1 - $x0 < 200 && $y1 - $y0 < 200)} continue
  lassign [nearest_region [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] region x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr moved
}
note "Clock gates: [dict size $gate_nets], of which $moved with over 32 registers spread over 200 um moved to their middle"

# Find the clock pin and its sinks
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

# Sort the flops and clock gates into the regions
# A gate with more than 32 registers needs two levels or more below it, so it skips the tree
# above it and hangs on a tap of its own, eight gates at most.
set register_groups {}
set gate_groups {}
foreach entry $register_sinks {
  lassign $entry iterm x y
  set region [lindex [nearest_region $x $y] 0]
  set registers 0
  if {[dict exists $gate_nets [$iterm getInst]]} {
    set registers [expr {[llength [[dict get $gate_nets [$iterm getInst]] getITerms]] - 1}]
  }
  if {$registers <= 32} {
    dict lappend register_groups $region $entry
    continue
  }
  set part 0
  while {[dict exists $gate_groups ${region}_gates_$part] && [llength [dict get $gate_groups ${region}_gates_$part]] >= 8} {
    incr part
  }
  dict lappend gate_groups ${region}_gates_$part $entry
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

# Place each tap at the middle of its sinks, under the nearest spine node
set tap_plan {}
foreach {kind kind_groups} [list register $register_groups gate $gate_groups sram $sram_groups] {
  dict for {name entries} $kind_groups {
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
    foreach {node node_x node_y parent} $spine_nodes {
      set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
      if {$distance < $best_distance} {
        set best $node
        set best_distance $distance
      }
    }
    dict lappend tap_plan $best [list $name $kind $x $y $best_distance $entries]
  }
}

# Build the spine
# A node with more than two taps feeds them through branch buffers beside it, seven taps
# each, so that the trunk itself stays lightly loaded and fast.
set spine {}
set feeds {}
foreach {node x y parent} $spine_nodes {
  set inst [add_cell clock_spine_$node $spine_cell $x $y]
  set net [add_clock_net $inst]
  dict set spine $node [list $inst $net $x $y]
  if {$parent eq "pin"} {
    [$inst findITerm A] connect $clock_net
  } else {
    [$inst findITerm A] connect [lindex [dict get $spine $parent] 1]
  }
  set node_taps [expr {[dict exists $tap_plan $node] ? [dict get $tap_plan $node] : {}}]
  if {[llength $node_taps] <= 2} {
    foreach tap $node_taps {
      dict set feeds [lindex $tap 0] $net
    }
    note [format "Spine node %-5s at (%7.1f, %7.1f) from %-5s with %d taps" $node $x $y $parent [llength $node_taps]]
    continue
  }
  set branches 0
  for {set first 0} {$first < [llength $node_taps]} {incr first 7} {
    set branch [add_cell clock_branch_${node}_$branches $spine_cell [expr {$x + 12 * ($branches + 1)}] $y]
    set branch_net [add_clock_net $branch]
    [$branch findITerm A] connect $net
    foreach tap [lrange $node_taps $first [expr {$first + 6}]] {
      dict set feeds [lindex $tap 0] $branch_net
    }
    incr branches
  }
  note [format "Spine node %-5s at (%7.1f, %7.1f) from %-5s with %d taps on %d branch buffers" \
    $node $x $y $parent [llength $node_taps] $branches]
}

# Build the taps and move the sinks onto them
set taps {}
dict for {node node_taps} $tap_plan {
  foreach tap $node_taps {
    lassign $tap name kind x y distance entries
    set inst [add_cell clock_tap_$name $tap_cell $x $y]
    set net [add_clock_net $inst]
    [$inst findITerm A] connect [dict get $feeds $name]
    foreach entry $entries {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    dict set taps $name [list $kind $inst $net $node $distance [llength $entries]]
  }
}

# Balance the taps
# Every register tap is delayed to the arrival of the farthest one. An SRAM tap gets 0.2 ns
# more, on the way to 0.3 ns ahead of the register mean, and is trimmed once the tree stands.
set delay_cells {
  sg13g2_dlygate4sd3_1 0.62
  sg13g2_dlygate4sd2_1 0.33
  sg13g2_dlygate4sd1_1 0.25
  sg13g2_buf_2 0.14
}
proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Put a delay cell in front of a pin, and return its name
proc add_delay {pin cell name} {
  lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] x y
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [microns $x] [microns $y]] \
    -buffer_name $name -net_name ${name}_out]
  return [get_full_name $buffer]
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
  if {$kind ne "sram"} {
    set farthest [expr {max($farthest, $arrival)}]
  }
}
set tap_targets {}
dict for {name values} $taps {
  set kind [lindex $values 0]
  dict set tap_targets $name [expr {$kind eq "sram" ? $farthest + 0.2 : $farthest}]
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

# List the tap nets and the nets behind the clock gates
set tap_nets {}
dict for {name values} $taps {
  lassign $values kind inst net
  if {$kind eq "register"} {
    lappend tap_nets [$net getName]
  }
}
set gated_nets [lmap net [dict values $gate_nets] {$net getName}]
note "Tree below [llength $tap_nets] register taps and [llength $gated_nets] clock gates"

# Build the tree below the taps
# Clusters of eight keep every net within the kit's fanout limit.
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets]] \
  -buf_list $tree_cells -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -apply_ndr none -repair_clock_nets

# Split every clock net that the tree builder left with more than eight loads
# Its loads are cut by position into groups of eight, each behind a buffer of its own.
set split_count 0
foreach net [clock_network_nets] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= 8} continue
  set placed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $iterm $x $y]
  }
  set placed [lsort -integer -index 1 [lsort -integer -index 2 $placed]]
  for {set first 0} {$first < [llength $placed]} {incr first 8} {
    set pins [lmap entry [lrange $placed $first [expr {$first + 7}]] {get_pins [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clock_split_$split_count \
      -net_name clock_split_${split_count}_out
    incr split_count
  }
}
note "Clock nets split for the fanout limit: $split_count buffers added"

# Find the balance point above every clock sink
# It is the clock gate above a register, the leaf driver of a register that no gate drives,
# or the tap of an SRAM pin. Each group holds its kind, the pin to delay, and its sinks'
# pins and arrivals.
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return {}
}
proc balance_groups {} {
  set kinds {}
  set pins {}
  set arrivals {}
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [driver_of $iterm]
    set key [$leaf getName]
    set kind flops
    set balance_pin [expr {[string match clock_balance_* $key] ? "$key/A" : ""}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set kind sram
      set balance_pin $key/A
    }
    set driver $leaf
    while {$kind eq "flops" && ![string match clock_tap_* [$driver getName]]} {
      if {[dict exists $::gate_nets $driver]} {
        set key [$driver getName]
        set kind gate
        set balance_pin $key/[dict get $::gate_clock_pins $driver]
        break
      }
      set driver [driver_of [$driver findITerm A]]
    }
    dict set kinds $key $kind
    dict set pins $key $balance_pin
    dict lappend arrivals $key [get_property $pin arrival_max_rise]
    dict lappend sinks $key $pin
  }
  set groups {}
  dict for {key kind} $kinds {
    dict set groups $key [list kind $kind pin [dict get $pins $key] \
      arrivals [dict get $arrivals $key] sinks [dict get $sinks $key]]
  }
  return $groups
}

# Balance the groups below the taps
# Each group is delayed until the middle of its arrivals meets the latest group's. The SRAM
# pins aim 0.25 ns ahead of that, which the register mean, a little under the latest group,
# and the routed wires turn into about 0.3 ns. A group of flops gets a buffer of its own first.
estimate_parasitics -placement
set latest 0.0
dict for {key group} [balance_groups] {
  if {[dict get $group kind] eq "sram"} continue
  set arrivals [dict get $group arrivals]
  set latest [expr {max($latest, ([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2)}]
}
note [format "Balancing every group below the taps to %.3f ns, and the SRAM pins to %.3f ns" $latest [expr {$latest - 0.25}]]
set balance_count 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  dict for {key group} [balance_groups] {
    set arrivals [dict get $group arrivals]
    set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
    set target [expr {[dict get $group kind] eq "sram" ? $latest - 0.25 : $latest}]
    set gap [expr {$target - $middle}]
    set cell [delay_cell_for $gap]
    if {$cell eq "" || $gap < 0.07} continue
    set pin [dict get $group pin]
    if {$pin eq ""} {
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [dict get $group sinks] -buffer_name clock_balance_$balance_count \
        -net_name clock_balance_${balance_count}_out]
      set pin [get_full_name $buffer]/A
      incr balance_count
    }
    add_delay $pin $cell clock_balance_$balance_count
    incr balance_count
    incr changed
  }
  note "Balancing round $round: $changed groups delayed"
  if {!$changed} break
  estimate_parasitics -placement
}

# Legalize the spine, taps and tree
detailed_placement
check_placement -verbose
global_connect

# Check the fanout of every clock net
set widest 0
foreach net [clock_network_nets] {
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  if {$loads > 8} {
    utl::error FLW 42 "clock net [$net getName] drives $loads loads, over the kit's fanout limit of 8"
  }
  set widest [expr {max($widest, $loads)}]
}
note "Clock nets: [llength [clock_network_nets]], each with $widest loads at most"

# Route the spine and its branches at double width and spacing
create_ndr -name clock_spine -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
set spine_nets [list [$clock_net getName]]
foreach inst [$block getInsts] {
  if {[string match clock_spine_* [$inst getName]] || [string match clock_branch_* [$inst getName]]} {
    lappend spine_nets [[[$inst findITerm X] getNet] getName]
  }
}
foreach name $spine_nets {
  assign_ndr -ndr clock_spine -net $name
}
note "Non-default rule clock_spine on [llength $spine_nets] spine nets"

# Report the tree and save it
estimate_parasitics -placement
report_clock_insertion
write_db $build_dir/5_1_cts.odb
save_clock_image $report_dir/5_1_clock_tree.png

end_stage
