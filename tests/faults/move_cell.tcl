#!/bin/sh
# deliberate test bug for the frozen check and scripts/same_cells.tcl \
exec env CHECK_ARGUMENTS="$*" openroad -no_init -no_splash -exit "$0"

# Writes a copy of a database with one instance moved to the right by a few sites, which
# sign-off's frozen check and the same-cell check of the metal ECO must report. Never use
# the copy for anything but those checks.

# Read the arguments
set arguments [expr {[info exists ::env(CHECK_ARGUMENTS)] ? $::env(CHECK_ARGUMENTS) : ""}]
if {[llength $arguments] < 3 || [llength $arguments] > 4} {
  puts "usage: tests/faults/move_cell.tcl DB OUT.odb INSTANCE \[SITES\]"
  exit 2
}
lassign $arguments db_path out_path name sites
if {$sites eq ""} {
  set sites 4
}

# Find the cell
read_db $db_path
set block [ord::get_db_block]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
}
if {$inst eq "NULL"} {
  puts "move: no instance $name in $db_path"
  exit 2
}

# Move it to the right by whole sites
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $sites * $site_width}] $y
$inst setPlacementStatus $status
puts [format "move: %s (%s) from (%d, %d) to (%d, %d) dbu, %d sites of %d dbu" $name [[$inst getMaster] getName] \
  $x $y {*}[$inst getLocation] $sites $site_width]
write_db $out_path
puts "move: written $out_path"
