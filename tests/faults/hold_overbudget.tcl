#!/bin/sh
# deliberate test bug for scripts/hold_buffers.tcl \
exec env CHECK_ARGUMENTS="$*" openroad -no_init -no_splash -exit "$0"

# Writes a copy of a database with a delay cell named like a hold buffer in front of every SRAM
# data and address input and every flop D input, far over the hold budget.
# Never use the copy for anything but the check.

lassign $::env(CHECK_ARGUMENTS) source_db damaged_db
if {$source_db eq "" || $damaged_db eq ""} {
  puts "usage: tests/faults/hold_overbudget.tcl DB DAMAGED_DB"
  exit 1
}
read_db $source_db
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Collect the loads to delay
set loads {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  set is_macro [[$inst getMaster] isBlock]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    if {($is_macro && [regexp {^[AB]_(ADDR|DIN)} $name]) || (!$is_macro && $name eq "D")} {
      lappend loads $iterm
    }
  }
}

# Put a hold-named delay cell in front of each
set count 0
foreach iterm $loads {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set cell [odb::dbInst_create $block $master hold[expr {900000 + $count}]]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block fault_hold_net_$count]
  $iterm disconnect
  $iterm connect $delayed
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  incr count
}
puts "damage: $count delay cells named hold<N> added"

write_db $damaged_db
puts "damage: wrote $damaged_db"
