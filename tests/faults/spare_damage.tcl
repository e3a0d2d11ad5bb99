#!/bin/sh
# deliberate test bug for scripts/check_spares.tcl \
exec env CHECK_ARGUMENTS="$*" openroad -no_init -no_splash -exit "$0"

# Writes a copy of a database with spares damaged in one of three ways:
#   channel  every module in the centre channel removed, cells and nets
#   broken   one module loses its nor_1, gets an inv_1 in place of its inv_2, its xor's input B
#            off the tie and its buf_1's VDD off the supply
#   moved    one spare moved by one site and another turned
# Never use the copy for anything but the check.

lassign $::env(CHECK_ARGUMENTS) mode source_db damaged_db
if {$mode ni {channel broken moved} || $source_db eq "" || $damaged_db eq ""} {
  puts "usage: tests/faults/spare_damage.tcl channel|broken|moved DB DAMAGED_DB"
  exit 1
}
read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group the spares by module
set modules {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_(.+)$} [$inst getName] -> module name]} {
    dict set modules $module $name $inst
  }
}
if {![dict size $modules]} {
  puts "damage: no spare in $source_db"
  exit 1
}

# Lift dont_touch, which odb enforces on edits
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

if {$mode eq "channel"} {
  # Find the centre channel between the macro columns, above the main band
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set south [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
  set x0 [$core xMin]
  set x1 [$core xMax]
  set y0 [$core yMax]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] == $south} continue
    set y0 [expr {min($y0, [$box yMin])}]
    if {[$box xMax] < $middle} {
      set x0 [expr {max($x0, [$box xMax])}]
    } else {
      set x1 [expr {min($x1, [$box xMin])}]
    }
  }
  puts [format "damage: centre channel x %.1f to %.1f um, y %.1f um to the core top" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}]]

  # Remove the modules whose first flop stands in it
  set removed {}
  dict for {module insts} $modules {
    lassign [[dict get $insts flop_0] getLocation] x y
    if {$x < $x0 || $x > $x1 || $y < $y0} continue
    dict for {name inst} $insts {
      odb::dbInst_destroy $inst
    }
    foreach net [$block getNets] {
      if {[string match ${module}_* [$net getName]]} {
        odb::dbNet_destroy $net
      }
    }
    lappend removed $module
  }
  puts "damage: removed [llength $removed] modules: [join $removed {, }]"
  if {![llength $removed]} {
    exit 1
  }
}

if {$mode eq "broken"} {
  # Break the middle module
  set module [lindex [dict keys $modules] [expr {[dict size $modules] / 2}]]
  odb::dbInst_destroy [dict get $modules $module nor_1]
  [dict get $modules $module inv_2] swapMaster [[ord::get_db] findMaster sg13g2_inv_1]
  [[dict get $modules $module xor] findITerm B] disconnect
  [[dict get $modules $module buf_1] findITerm VDD] disconnect
  puts "damage: removed ${module}_nor_1, made ${module}_inv_2 an sg13g2_inv_1, opened ${module}_xor/B and ${module}_buf_1/VDD"
}

if {$mode eq "moved"} {
  # Shift one spare right by a site and mirror another
  set module [lindex [dict keys $modules] 0]
  set inst [dict get $modules $module nand_0]
  set site [[lindex [$block getRows] 0] getSite]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [$site getWidth]}] $y
  $inst setPlacementStatus FIRM
  set other [dict get $modules $module inv_0]
  $other setPlacementStatus PLACED
  $other setOrient [expr {[$other getOrient] eq "R0" ? "MY" : "R0"}]
  $other setPlacementStatus FIRM
  puts "damage: moved [$inst getName] by one site and turned [$other getName] to [$other getOrient]"
}

write_db $damaged_db
puts "damage: wrote $damaged_db"
