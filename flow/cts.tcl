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

# Index the register and SRAM clock pins
set clock_net [[$block findBTerm clk] getNet]
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [sta::sta_to_db_pin $pin] 1
}

# Find every clock gate, also one behind another gate
set gate_nets {}
set nets [list $clock_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [dict exists $sink_pins $iterm]} continue
    set gate [$iterm getInst]
    foreach output [$gate getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        dict set gate_nets $gate [$output getNet]
        lappend nets [$output getNet]
      }
    }
  }
}

# Count the registers and SRAM clock pins below a gate, through the gates under it
proc sinks_below {gate} {
  set count 0
  foreach iterm [[dict get $::gate_nets $gate] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $::gate_nets [$iterm getInst]]} {
      incr count [sinks_below [$iterm getInst]]
    } elseif {[dict exists $::sink_pins $iterm]} {
      incr count
    }
  }
  return $count
}

# Move each large, wide clock gate to the middle of its registers
# The placer leaves a gate near its enable logic, up to 1.2 mm from its farthest register,
# and the tree below the gate then sets the insertion delay. A gate with 32 registers or
# fewer stays, since its enable path has less slack than its short tree needs.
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
dict for {iterm found} $sink_pins {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  if {$x < $core_middle} {
    set sram_west_x [expr {$sram_west_x + $x}]
    incr west_pins
  } else {
    set sram_east_x [expr {$sram_east_x + $x}]
    incr east_pins
  }
}
if {!$west_pins || !$east_pins} {
  utl::error FLW 70 "SRAM clock pins: $west_pins in the west column and $east_pins in the east, one or more expected in each"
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
    set registers [sinks_below [$iterm getInst]]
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

# Find the driver of a net, and name an instance pin for the timer
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}
proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# List the loads of a net with their positions
proc load_entries {net} {
  set entries {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend entries [list $iterm [microns $x] [microns $y]]
  }
  return $entries
}

# Halve a group of loads across its longer side until no part holds more than eight
# The cut gives each half a whole share of the final parts, so the parts come out even.
proc split_loads {entries} {
  set count [llength $entries]
  if {$count <= 8} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $entries]
  set parts [expr {($count + 7) / 8}]
  set first [expr {round($count * double(($parts + 1) / 2) / $parts)}]
  return [concat [split_loads [lrange $sorted 0 [expr {$first - 1}]]] [split_loads [lrange $sorted $first end]]]
}

# Estimate the load of a group in fF, its pins and a wire of 1.2 times its half perimeter
proc group_load {entries} {
  set load 0.0
  foreach entry $entries {
    if {[lindex $entry 0] eq ""} continue
    set cell [[[[lindex $entry 0] getInst] getMaster] getName]
    set load [expr {$load + ([dict exists $::input_loads $cell] ? [dict get $::input_loads $cell] : 3.0)}]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$load + 1.2 * $span * 0.15}]
}

# Choose the smallest buffer for a load
# A buf_1 reaches about 0.22 ns of transition at the slow corner with 30 fF, and each size
# up drives twice that. The fast edges keep each level of the tree short.
proc buffer_for {load} {
  set capacity 30.0
  foreach cell $::buffer_sizes {
    if {$load <= $capacity} {
      return $cell
    }
    set capacity [expr {2 * $capacity}]
  }
  return [lindex $::buffer_sizes end]
}

# Drive each group from a buffer at its middle
proc buffer_groups {groups} {
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    insert_buffer -buffer_cell [buffer_for [group_load [concat $group [list [list {} $x $y]]]]] \
      -load_pins [lmap entry $group {sta_pin [lindex $entry 0]}] \
      -location [list $x $y] -buffer_name clock_tree_$::tree_count -net_name clock_tree_${::tree_count}_out
    incr ::tree_count
  }
}

# Build the tree below the taps and clock gates
# A net with more than eight loads gets levels of buffers, one per group of eight or fewer,
# so that every load of the net sits at the same depth. Registers, SRAM clock pins and clock
# cells that share a net are split apart first, each kind behind buffers of its own, so that
# the registers can be delayed without the gates and SRAMs below their neighbours.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set input_loads {
  sg13g2_buf_1 2.3 sg13g2_buf_2 2.6 sg13g2_buf_4 3.8 sg13g2_buf_8 8.7 sg13g2_buf_16 17.3 sg13g2_slgcp_1 5.2
}
proc load_kind {iterm} {
  if {![dict exists $::sink_pins $iterm]} {
    return cell
  }
  return [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "register"}]
}
set tree_count 0
foreach net [clock_network_nets] {
  set entries [load_entries $net]
  set kinds {}
  foreach entry $entries {
    dict lappend kinds [load_kind [lindex $entry 0]] $entry
  }
  if {[dict size $kinds] > 1} {
    foreach kind {register sram} {
      if {[dict exists $kinds $kind]} {
        buffer_groups [split_loads [dict get $kinds $kind]]
      }
    }
    set entries [load_entries $net]
  }
  while {[llength $entries] > 8} {
    buffer_groups [split_loads $entries]
    set entries [load_entries $net]
  }
}

# Buffer each clock gate that cannot drive its own net
# The gate has the output stage of a buf_1.
set gate_buffers 0
dict for {gate net} $gate_nets {
  set entries [load_entries $net]
  lassign [$gate getLocation] x y
  set load [group_load [concat $entries [list [list {} [microns $x] [microns $y]]]]]
  if {$load <= 30.0} continue
  insert_buffer -buffer_cell [buffer_for $load] -load_pins [lmap entry $entries {sta_pin [lindex $entry 0]}] \
    -location [list [microns $x] [microns $y]] -buffer_name clock_tree_$tree_count -net_name clock_tree_${tree_count}_out
  incr tree_count
  incr gate_buffers
}
note "Tree below the taps and clock gates: $tree_count buffers, $gate_buffers of them behind a clock gate"

# Balance the tree with chains of small buffers
# The registers aim at the latest register arrival before balancing, which stays fixed, and
# the SRAM clock pins at 0.3 ns ahead of the register mean. Each node of the tree takes, in whole buffers, the delay that every
# sink below it still needs, so that a chain stands as high in the tree as it can and serves
# all the sinks below it. The delay of a chain cell is measured again after each round.
set chain_cell sg13g2_buf_1
set chain_step 0.12
set sram_lead 0.3
set chain_count 0

# Put a chain of buffers in front of a pin
proc add_chain {iterm count} {
  lassign [[$iterm getInst] getLocation] x y
  set pin [sta_pin $iterm]
  for {set cell 0} {$cell < $count} {incr cell} {
    insert_buffer -buffer_cell $::chain_cell -load_pins $pin -location [list [microns $x] [microns $y]] \
      -buffer_name clock_delay_$::chain_count -net_name clock_delay_${::chain_count}_out
    incr ::chain_count
  }
}

# Find the delay that every sink below a node's input still needs
proc node_need {iterm} {
  set need {}
  set children {}
  foreach output [[$iterm getInst] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[dict exists $::sink_needs $load]} {
        set below [dict get $::sink_needs $load]
      } else {
        set below [node_need $load]
        lappend children $load
      }
      if {$below ne "" && ($need eq "" || $below < $need)} {
        set need $below
      }
    }
  }
  dict set ::node_needs $iterm $need
  dict set ::node_children $iterm $children
  return $need
}

# Chain each node by what its sinks need beyond the chains above it
# The count is rounded up from 0.6 of a cell, which keeps the late end within 0.06 ns of
# the target and halves the spread that a count rounded down would leave.
proc place_chains {iterm applied} {
  set need [dict get $::node_needs $iterm]
  if {$need eq ""} return
  set count [expr {max(0, int(floor(($need - $applied) / $::chain_step + 0.4)))}]
  if {$count} {
    add_chain $iterm $count
    set applied [expr {$applied + $count * $::chain_step}]
    incr ::chains
  }
  foreach child [dict get $::node_children $iterm] {
    place_chains $child $applied
  }
}

set clock_root [lindex [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement

  # Measure the chain cells placed so far
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match clock_delay_* [$inst getName]]} {
      lappend delays [expr {[get_property [sta::find_pin [$inst getName]/X] arrival_max_rise] - \
        [get_property [sta::find_pin [$inst getName]/A] arrival_max_rise]}]
    }
  }
  if {[llength $delays]} {
    set chain_step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }

  # Set the targets from the register arrivals
  set arrivals {}
  set register_times {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set arrival [get_property $pin arrival_max_rise]
    dict set arrivals $iterm $arrival
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend register_times $arrival
    }
  }
  if {!$round} {
    set latest [tcl::mathfunc::max {*}$register_times]
  }
  set sram_target [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times] - $sram_lead}]
  set sink_needs {}
  dict for {iterm arrival} $arrivals {
    set target [expr {[[[$iterm getInst] getMaster] isBlock] ? $sram_target : $latest}]
    dict set sink_needs $iterm [expr {$target - $arrival}]
  }

  set node_needs {}
  set node_children {}
  node_need $clock_root
  set chains 0
  set before $chain_count
  place_chains $clock_root 0.0
  note [format "Balancing round %d: registers to %.3f ns, SRAM pins to %.3f ns, %.3f ns a chain cell, %d chains of %d cells added" \
    $round $latest $sram_target $chain_step $chains [expr {$chain_count - $before}]]
  if {!$chains} break
}

# Print the tap table
estimate_parasitics -placement
set lines [list [format "%-18s %-8s %6s %6s %8s %9s %7s" tap kind sinks node wire_um input_ns chain]]
dict for {name values} $taps {
  lassign $values kind inst net node distance sinks
  set chain 0
  set driver [net_driver [[$inst findITerm A] getNet]]
  while {[string match clock_delay_* [[$driver getInst] getName]]} {
    incr chain
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  lappend lines [format "%-18s %-8s %6d %6s %8.0f %9.3f %7d" $name $kind $sinks $node $distance \
    [get_property [sta::find_pin [$inst getName]/A] arrival_max_rise] $chain]
}
set handle [open $report_dir/5_1_taps.txt w]
puts $handle [join $lines \n]
close $handle
note "Tap arrivals at the slow corner, late, at each tap buffer's input, and the chain cells in front:"
note [join $lines \n]

# Legalize the spine, taps and tree
detailed_placement
check_placement -verbose
global_connect

# Check the fanout of every clock net, and count the clock cells
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta_pin $iterm]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
set widest 0
set clock_cells {}
set clock_area 0.0
set worst_slew 0.0
estimate_parasitics -placement
foreach net [clock_network_nets] {
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  if {$loads > 8} {
    utl::error FLW 42 "clock net [$net getName] drives $loads loads, over the kit's fanout limit of 8"
  }
  set widest [expr {max($widest, $loads)}]
  set worst_slew [expr {max($worst_slew, [worst_load_slew $net])}]
  set driver [net_driver $net]
  if {$driver eq "" || [dict exists $gate_nets [$driver getInst]]} continue
  set master [[$driver getInst] getMaster]
  dict incr clock_cells [$master getName]
  set clock_area [expr {$clock_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
note "Clock nets: [llength [clock_network_nets]], each with $widest loads at most"
note [format "Clock cells besides the gates: %s, %.0f um2" \
  [join [lmap {cell count} [lsort -stride 2 -index 0 $clock_cells] {string cat "$count $cell"}] ", "] $clock_area]
note [format "Worst transition at a clock pin, slow corner, placement estimate: %.3f ns" $worst_slew]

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
