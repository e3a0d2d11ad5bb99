#!/bin/sh
# deliberate test bug for scripts/clock_report.tcl \
exec env CHECK_ARGUMENTS="$*" openroad -no_init -no_splash -exit "$0"

# Writes a copy of a database in which the reset pin register takes its clock through four
# added delay cells, about 3 ns at the slow corner. Insertion and skew must then fail.
# Never use the copy for anything but the check.

lassign $::env(CHECK_ARGUMENTS) source_db damaged_db
if {$source_db eq "" || $damaged_db eq ""} {
  puts "usage: tests/faults/clock_late_sink.tcl DB DAMAGED_DB"
  exit 1
}
read_db $source_db
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set sink [$block findInst u_reset.reset_pin_reg]
if {$sink eq "NULL" || $master eq "NULL"} {
  puts "damage: u_reset.reset_pin_reg or the delay cell is missing"
  exit 1
}
lassign [$sink getLocation] x y

# Hang the register's clock pin behind a chain of delay cells
set clock_pin [$sink findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set stage 0} {$stage < 4} {incr stage} {
  set cell [odb::dbInst_create $block $master fault_clock_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block fault_clock_delay_net_$stage]
  [$cell findITerm X] connect $net
}
$clock_pin connect $net
puts "damage: u_reset.reset_pin_reg clocked through 4 x sg13g2_dlygate4sd3_1"

write_db $damaged_db
puts "damage: wrote $damaged_db"
