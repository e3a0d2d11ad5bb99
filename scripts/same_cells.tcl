#!/bin/sh
# Same cells in two databases \
CHECK_ARGUMENTS="$*" openroad -no_init -no_splash -exit "$0"; status=$?; [ $status -eq 0 ] || [ $status -eq 2 ] || echo "CELLS FAIL: openroad stopped with status $status"; exit $status

proc say {text} {
  puts "cells: $text"
}

# Read the arguments
set arguments [expr {[info exists ::env(CHECK_ARGUMENTS)] ? $::env(CHECK_ARGUMENTS) : ""}]
if {[llength $arguments] != 2} {
  puts "usage: scripts/same_cells.tcl BEFORE.odb AFTER.odb"
  puts "CELLS FAIL: expected two databases"
  exit 2
}
foreach path $arguments {
  if {![file exists $path]} {
    puts "CELLS FAIL: $path not found"
    exit 2
  }
}

# Tabulate every instance: master, origin and orientation
proc cell_table {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set table {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  return $table
}
lassign $arguments before_path after_path
say "reading $before_path"
set before [cell_table $before_path]
say "reading $after_path"
set after [cell_table $after_path]
say "[dict size $before] instances before, [dict size $after] after"

# Compare them
set faults {}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    lappend faults "$name removed"
    continue
  }
  lassign $entry master x y orient
  lassign [dict get $after $name] new_master new_x new_y new_orient
  if {$master ne $new_master} {
    lappend faults "$name changed from $master to $new_master"
  }
  if {$x != $new_x || $y != $new_y} {
    lappend faults "$name moved from ($x, $y) to ($new_x, $new_y) dbu"
  }
  if {$orient ne $new_orient} {
    lappend faults "$name turned from $orient to $new_orient"
  }
}
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    lappend faults "$name added ([lindex $entry 0])"
  }
}

# Judge
foreach fault [lrange $faults 0 19] {
  say "FAIL $fault"
}
if {[llength $faults] > 20} {
  say "and [expr {[llength $faults] - 20}] more"
}
if {[llength $faults]} {
  puts "CELLS FAIL: [llength $faults] differences, first: [lindex $faults 0]"
  exit 2
}
puts "CELLS PASS: [dict size $after] instances with the same master, origin and orientation"
exit 0
