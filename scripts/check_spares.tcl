#!/bin/sh
# Spare modules \
CHECK_ARGUMENTS="$*" openroad -no_init -no_splash -exit "$0"; status=$?; [ $status -eq 0 ] || [ $status -eq 2 ] || echo "SPARES FAIL: openroad stopped with status $status"; exit $status

# Targets for the distance to the nearest whole module
set control_target 100.0
set cell_target 200.0
set control_units {u_detector u_queue u_decoder u_sequencer}

# Module mix: cell name, master and the inputs on the module's ties
set module_cells {
  flop_0 sg13g2_sdfrbpq_1 {D low RESET_B high}
  gate   sg13g2_slgcp_1   {GATE low}
  hi     sg13g2_tiehi     {}
  lo_0   sg13g2_tielo     {}
  lo_1   sg13g2_tielo     {}
  lo_2   sg13g2_tielo     {}
  lo_3   sg13g2_tielo     {}
  mux    sg13g2_mux2_1    {A0 low A1 low S low}
  xor    sg13g2_xor2_1    {A low B low}
  nand_0 sg13g2_nand2_1   {A low B low}
  nand_1 sg13g2_nand2_1   {A low B low}
  nor_0  sg13g2_nor2_1    {A low B low}
  nor_1  sg13g2_nor2_1    {A low B low}
  aoi    sg13g2_a21oi_1   {A1 low A2 low B1 low}
  oai    sg13g2_o21ai_1   {A1 low A2 low B1 low}
  inv_0  sg13g2_inv_1     {A low}
  inv_1  sg13g2_inv_1     {A low}
  inv_2  sg13g2_inv_4     {A low}
  buf_0  sg13g2_buf_1     {A low}
  buf_1  sg13g2_buf_4     {A low}
}
set module_mix {}
foreach {name master ties} $module_cells {
  dict set module_mix $name [list $master $ties]
}
set module_nets {high low_0 low_1 low_2 low_3}

set failures {}

proc say {text} {
  puts "spares: $text"
}

proc fail {text} {
  lappend ::failures $text
  puts "spares: FAIL $text"
}

proc stop {reason} {
  puts "SPARES FAIL: $reason"
  exit 2
}

proc finish {} {
  if {[llength $::failures]} {
    set more [expr {[llength $::failures] > 1 ? " (and [expr {[llength $::failures] - 1}] more)" : ""}]
    puts "SPARES FAIL: [lindex $::failures 0]$more"
    exit 2
  }
  puts "SPARES PASS"
  exit 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# List the spare instances of a block by module
proc spare_instances {block} {
  set modules {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> module name]} {
      dict set modules spare_$module $name $inst
    }
  }
  return $modules
}

# Read the arguments
set started [clock milliseconds]
set arguments [expr {[info exists ::env(CHECK_ARGUMENTS)] ? $::env(CHECK_ARGUMENTS) : ""}]
if {[llength $arguments] < 1 || [llength $arguments] > 2} {
  puts "usage: scripts/check_spares.tcl DB \[PLACED_DB\]"
  stop "expected a database and an optional placed database to compare its spares with"
}
set db_path [file normalize [lindex $arguments 0]]
if {![file exists $db_path]} {
  stop "database $db_path not found"
}
say "reading $db_path"
if {[catch {read_db $db_path} message]} {
  stop "cannot read $db_path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  stop "$db_path holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Sort the instances
# Fill and decap cells (CORE SPACER), well taps (CORE WELLTAP, none in this kit) and the
# SRAM macros are left out. Antenna diodes, clock tree and hold cells count as cells.
set modules [spare_instances $block]
set cells {}
set controls {}
set control_kinds {}
set cell_area 0.0
set left_out {}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^spare_[0-9]+_} [$inst getName]]} continue
  if {[$master isBlock]} {
    dict incr left_out "SRAM macros"
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    dict incr left_out "fill and decap cells"
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr left_out "well taps"
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  set point [centre $inst]
  lappend cells [list [$inst getName] {*}$point]
  set cell_area [expr {$cell_area + [area $inst]}]
  # Count the flip-flops as registers, not the clock gates
  # The tree stage moves a wide gate to the middle of its registers after the spares are
  # placed, so a control unit's gates are held to the standard-cell target instead.
  if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL" && [lindex [split [$inst getName] .] 0] in $control_units} {
    lappend controls [list [$inst getName] {*}$point]
    dict incr control_kinds [$master getName]
  }
}
say "[llength $cells] standard cells measured, [format %.0f $cell_area] um2, spares not counted"
say "left out: [join [lmap {kind count} $left_out {string cat $count " " $kind}] {, }]"
say "[llength $controls] registers in [join $control_units {, }]: [join [lmap {kind count} $control_kinds {string cat $count " x " $kind}] {, }]"
if {[llength $unplaced]} {
  fail "[llength $unplaced] cells are not placed, such as [lindex $unplaced 0]"
}
if {![llength $cells]} {
  stop "the database has no standard cells"
}
if {![llength $controls]} {
  stop "no register of [join $control_units {, }] found"
}
if {![dict size $modules]} {
  stop "no spare cell found (no instance named spare_NN_*)"
}

# Name what is wrong with one cell of a module
# A tie input must be on one of the module's own tie nets, driven by the module's own tie cell.
proc cell_problems {module name inst} {
  lassign [dict get $::module_mix $name] master ties
  if {[[$inst getMaster] getName] ne $master} {
    return [list "has ${module}_$name as [[$inst getMaster] getName], not $master"]
  }
  if {![$inst isPlaced]} {
    return [list "has ${module}_$name unplaced"]
  }
  set problems {}
  foreach {pin level} $ties {
    set net [[$inst findITerm $pin] getNet]
    set tie [expr {$level eq "high" ? "${module}_hi" : "${module}_lo_*"}]
    set driver ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
    }
    if {$net eq "NULL" || ![string match ${module}_${level}* [$net getName]] || ![string match $tie $driver]} {
      lappend problems "has ${module}_$name/$pin off its tie $level"
    }
  }
  return $problems
}

# Check that every module is whole
set whole {}
set spare_count 0
set spare_area 0.0
dict for {module insts} $modules {
  set problems {}
  set unpowered 0
  dict for {name inst} $insts {
    incr spare_count
    set spare_area [expr {$spare_area + [area $inst]}]
    if {![dict exists $module_mix $name]} {
      lappend problems "has an unexpected cell ${module}_$name"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unpowered
      }
    }
  }
  if {$unpowered} {
    lappend problems "has [expr {$unpowered == 1 ? "a supply pin" : "$unpowered supply pins"}] on no supply net"
  }
  foreach net $module_nets {
    if {[$block findNet ${module}_$net] eq "NULL"} {
      lappend problems "lacks its tie net ${module}_$net"
    }
  }
  foreach name [dict keys $module_mix] {
    if {![dict exists $insts $name]} {
      lappend problems "lacks ${module}_$name"
    } else {
      lappend problems {*}[cell_problems $module $name [dict get $insts $name]]
    }
  }
  if {[llength $problems]} {
    set more [expr {[llength $problems] > 4 ? " and [expr {[llength $problems] - 4}] more" : ""}]
    fail "module $module is not whole: it [join [lrange $problems 0 3] {, }]$more"
    continue
  }
  dict set whole $module $insts
}
say [format "%d modules, %d whole; %d spare cells, %.0f um2, %.2f%% of the other cells' area" \
  [dict size $modules] [dict size $whole] $spare_count $spare_area [expr {100 * $spare_area / $cell_area}]]
if {![dict size $whole]} {
  stop "no spare module is whole"
}

# Reduce each module to its centroid, radius and outer cells
# The farthest cell of a module from any point is the first or last cell of one of its rows,
# and the distance to the centroid bounds the distance to the farthest cell from below.
set shapes {}
dict for {module insts} $whole {
  set points [lmap inst [dict values $insts] {centre $inst}]
  set x_mean [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y_mean [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set radius [tcl::mathfunc::max {*}[lmap point $points {expr {hypot([lindex $point 0] - $x_mean, [lindex $point 1] - $y_mean)}}]]
  set rows {}
  foreach point $points {
    lassign $point x y
    if {[dict exists $rows $y]} {
      lassign [dict get $rows $y] x0 x1
      dict set rows $y [list [expr {min($x0, $x)}] [expr {max($x1, $x)}]]
    } else {
      dict set rows $y [list $x $x]
    }
  }
  set outer {}
  dict for {y span} $rows {
    lappend outer [lindex $span 0] $y [lindex $span 1] $y
  }
  lappend shapes [list $module $x_mean $y_mean $radius $outer]
}

# Measure the distance to the nearest whole module
proc nearest {x y} {
  set bound inf
  set lower {}
  foreach shape $::shapes {
    lassign $shape module x_mean y_mean radius
    set distance [expr {hypot($x - $x_mean, $y - $y_mean)}]
    lappend lower $distance
    set bound [expr {min($bound, $distance + $radius)}]
  }
  set best inf
  set best_module ""
  foreach shape $::shapes distance $lower {
    if {$distance > $bound || $distance >= $best} continue
    set far 0.0
    foreach {outer_x outer_y} [lindex $shape 4] {
      set far [expr {max($far, hypot($x - $outer_x, $y - $outer_y))}]
    }
    if {$far < $best} {
      set best $far
      set best_module [lindex $shape 0]
    }
  }
  return [list $best $best_module]
}

# Report one population against its target
proc judge {label points target} {
  set distances {}
  set worst {0.0 "" ""}
  set over 0
  set far {}
  foreach point $points {
    lassign $point name x y
    lassign [nearest $x $y] distance module
    lappend distances $distance
    if {$distance > [lindex $worst 0]} {
      set worst [list $distance $name $module]
    }
    if {$distance > $target} {
      incr over
      lappend far [list $distance $name $x $y $module]
    }
  }
  set sorted [lsort -real $distances]
  set rank [expr {max(0, int(ceil(0.95 * [llength $sorted])) - 1)}]
  lassign $worst distance name module
  say [format "%s: worst %.1f um (%s to %s), 95th percentile %.1f um, %d of %d over %.0f um" \
    $label $distance $name $module [lindex $sorted $rank] $over [llength $points] $target]
  foreach item [lrange [lsort -real -decreasing -index 0 $far] 0 9] {
    say [format "  %.1f um %s at (%.1f, %.1f) um, nearest %s" {*}$item]
  }
  if {$over} {
    fail [format "%s: %d of %d over %.0f um from a whole module, the worst %.1f um (%s)" \
      $label $over [llength $points] $target $distance $name]
  }
}
judge "control registers" $controls $control_target
judge "standard cells" $cells $cell_target

# Compare the spares with those of the placed database
if {[llength $arguments] == 2} {
  set placed_path [file normalize [lindex $arguments 1]]
  if {![file exists $placed_path]} {
    stop "placed database $placed_path not found"
  }
  say "comparing the spares with $placed_path"
  set placed_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $placed_db $placed_path} message]} {
    stop "cannot read $placed_path: $message"
  }
  set placed_modules [spare_instances [[$placed_db getChip] getBlock]]
  if {![dict size $placed_modules]} {
    stop "no spare cell found in $placed_path"
  }
  set placed_dbu [[[$placed_db getChip] getBlock] getDbUnitsPerMicron]
  set changes {}
  set compared 0
  dict for {module insts} $placed_modules {
    dict for {name placed} $insts {
      incr compared
      set inst_name ${module}_$name
      if {![dict exists $modules $module $name]} {
        lappend changes "$inst_name is gone"
        continue
      }
      set inst [dict get $modules $module $name]
      set was [[$placed getMaster] getName]
      set now [[$inst getMaster] getName]
      if {$was ne $now} {
        lappend changes "$inst_name changed from $was to $now"
      }
      set was [lmap value [$placed getLocation] {expr {$value / double($placed_dbu)}}]
      set now [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
      if {$was ne $now} {
        lappend changes [format "%s moved from (%.2f, %.2f) to (%.2f, %.2f) um" $inst_name {*}$was {*}$now]
      }
      if {[$placed getOrient] ne [$inst getOrient]} {
        lappend changes "$inst_name turned from [$placed getOrient] to [$inst getOrient]"
      }
    }
  }
  dict for {module insts} $modules {
    dict for {name inst} $insts {
      if {![dict exists $placed_modules $module $name]} {
        lappend changes "${module}_$name was not in the placed database"
      }
    }
  }
  foreach change [lrange $changes 0 19] {
    say "  $change"
  }
  if {[llength $changes] > 20} {
    say "  and [expr {[llength $changes] - 20}] more"
  }
  if {[llength $changes]} {
    fail "spares changed since placement: [llength $changes] changes, such as [lindex $changes 0]"
  } else {
    say "all $compared spares of the placed database kept their names, cells, places and orientations"
  }
}

say [format "took %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
finish
