#!/bin/sh
# Hold buffer area \
CHECK_ARGUMENTS="$*" openroad -no_init -no_splash -exit "$0"; status=$?; [ $status -eq 0 ] || [ $status -eq 2 ] || echo "HOLD FAIL: openroad stopped with status $status"; exit $status

# Budget of the plan, as a share of standard-cell area
set budget 0.08

# repair_timing -hold names every buffer that it inserts hold<N>. Every other delay cell
# counts as well: on a signal net it was added for hold (the ECO's eco_output_delay<N>),
# and on a clock net it belongs to the clock tree (clock_balance<N>, clock_delay_*).
set hold_name {^hold[0-9]+$}
set delay_master {*dlygate*}

proc say {text} {
  puts "hold: $text"
}

proc stop {reason} {
  puts "HOLD FAIL: $reason"
  exit 2
}

# Read the arguments
set arguments [expr {[info exists ::env(CHECK_ARGUMENTS)] ? $::env(CHECK_ARGUMENTS) : ""}]
if {[llength $arguments] != 1} {
  puts "usage: scripts/hold_buffers.tcl DB"
  stop "expected one database"
}
set db_path [file normalize [lindex $arguments 0]]
if {![file exists $db_path]} {
  stop "database $db_path not found"
}
say "reading $db_path"
read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# Sum the standard-cell area, leaving out fill and decap
set cell_area 0.0
set cell_count 0
set holds {}
set named_holds 0
set signal_delays {}
set clock_delays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]]} continue
  set cell_area [expr {$cell_area + [area $inst]}]
  incr cell_count
  if {[regexp $hold_name [$inst getName]]} {
    dict set holds $inst 1
    incr named_holds
  } elseif {[string match $delay_master [$master getName]]} {
    set on_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock} {
      lappend clock_delays $inst
    } else {
      dict set holds $inst 1
      regsub {[0-9]+$} [$inst getName] {<N>} pattern
      dict incr signal_delays $pattern
    }
  }
}
say "hold buffers are the instances named hold<N>, as repair_timing -hold names them ($named_holds),"
say "and every other delay cell on signal nets only, whatever its name:[join [lmap {pattern count} $signal_delays {string cat " $count x $pattern"}] ,]"
say [format "%d standard cells, %.0f um2, without fill and decap" $cell_count $cell_area]
if {$cell_count == 0} {
  stop "the database has no standard cells"
}

# Find the hold buffers that lead, through other hold buffers, to an SRAM input
proc feeds_memory {inst} {
  set queue [list $inst]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set target [$load getInst]
        if {[[$target getMaster] isBlock] && [regexp {^[AB]_} [[$load getMTerm] getName]]} {
          return 1
        }
        if {[dict exists $::holds $target]} {
          lappend queue $target
        }
      }
    }
  }
  return 0
}

set groups {memory {0 0.0} other {0 0.0}}
set masters {}
foreach inst [dict keys $holds] {
  set group [expr {[feeds_memory $inst] ? "memory" : "other"}]
  lassign [dict get $groups $group] count sum
  dict set groups $group [list [incr count] [expr {$sum + [area $inst]}]]
  dict incr masters [[$inst getMaster] getName]
}

# Report
puts [format "hold: %-22s %7s %10s %9s" group cells area_um2 of_cells]
set total_count 0
set total_area 0.0
foreach {group label} {memory "feeding SRAM inputs" other "elsewhere"} {
  lassign [dict get $groups $group] count sum
  puts [format "hold: %-22s %7d %10.0f %8.2f%%" $label $count $sum [expr {100 * $sum / $cell_area}]]
  incr total_count $count
  set total_area [expr {$total_area + $sum}]
}
set share [expr {$total_area / $cell_area}]
puts [format "hold: %-22s %7d %10.0f %8.2f%%" total $total_count $total_area [expr {100 * $share}]]
dict for {name count} $masters {
  say "  $count x $name"
}
if {$total_count == 0} {
  say "no hold buffers in this database, which has not been through hold repair or needed none"
}

# The clock tree's delay cells, listed apart and added for the share that includes them
set clock_area 0.0
set clock_masters {}
foreach inst $clock_delays {
  set clock_area [expr {$clock_area + [area $inst]}]
  dict incr clock_masters [[$inst getMaster] getName]
}
puts [format "hold: %-22s %7d %10.0f %8.2f%%" "clock tree delay cells" [llength $clock_delays] $clock_area [expr {100 * $clock_area / $cell_area}]]
dict for {name count} $clock_masters {
  say "  $count x $name on clock nets"
}
set all_share [expr {($total_area + $clock_area) / $cell_area}]
puts [format "hold: %-22s %7d %10.0f %8.2f%%" "total with clock tree" [expr {$total_count + [llength $clock_delays]}] [expr {$total_area + $clock_area}] [expr {100 * $all_share}]]

# The budget binds the larger share, with the clock tree's delay cells
if {$all_share >= $budget} {
  stop [format "hold buffers and clock tree delay cells take %.2f%% of the cell area, the budget is under %.0f%%" [expr {100 * $all_share}] [expr {100 * $budget}]]
}
say [format "%.2f%% of the cell area without the clock tree's delay cells and %.2f%% with them, budget under %.0f%%" [expr {100 * $share}] [expr {100 * $all_share}] [expr {100 * $budget}]]
puts "HOLD PASS"
exit 0
