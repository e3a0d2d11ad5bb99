#!/bin/sh
# deliberate test bug for scripts/check_floorplan.tcl \
exec env CHECK_ARGUMENTS="$*" openroad -no_init -no_splash -exit "$0"

# Writes a copy of a placed database with three faults that the floorplan check must report:
# config_out_flit[3] one Metal3 track above config_in_flit[3], a wire on TopMetal1 on the
# scan_in[0] net, and the soft blockage over the snapshot gap removed. Never use the copy for
# anything but the check.

lassign $::env(CHECK_ARGUMENTS) source_db damaged_db
if {$source_db eq "" || $damaged_db eq ""} {
  puts "usage: tests/faults/floorplan_damage.tcl PLACED_DB DAMAGED_DB"
  exit 1
}
read_db $source_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Move one east chain pin up by one Metal3 track
set bterm [$block findBTerm "config_out_flit\[3\]"]
set old [lindex [$bterm getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {round(0.42 * $dbu)}]
set coordinates [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer {*}$coordinates
$pin setPlacementStatus PLACED
puts "damage: moved config_out_flit\[3\] up by 0.42 um"

# Route a piece of a signal net on TopMetal1
set net [$block findNet "scan_in\[0\]"]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint [expr {round(900 * $dbu)}] [expr {round(300 * $dbu)}]
$encoder addPoint [expr {round(950 * $dbu)}] [expr {round(300 * $dbu)}]
$encoder end
puts "damage: added a TopMetal1 wire to scan_in\[0\]"

# Remove the lowest soft blockage, the one over the snapshot gap
set lowest ""
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && ($lowest eq "" || [[$blockage getBBox] yMin] < [[$lowest getBBox] yMin])} {
    set lowest $blockage
  }
}
odb::dbBlockage_destroy $lowest
puts "damage: removed the lowest soft blockage"

write_db $damaged_db
puts "damage: wrote $damaged_db"
