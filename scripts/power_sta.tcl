#!/bin/sh
# Power of every instance \
POWER_ARGUMENTS="$*" exec openroad -threads 4 -no_init -no_splash -exit "$0"

proc say {text} {
  puts "power: $text"
  flush stdout
}

proc fail {text} {
  puts "POWER FAIL: $text"
  exit 1
}

set arguments $::env(POWER_ARGUMENTS)
if {[llength $arguments] < 5} {
  fail "usage: scripts/power_sta.tcl DB.odb SPEF SDC SAIF_FOLDER OUT_FOLDER LIBERTY..."
}
lassign $arguments database spef sdc saif_folder out_folder
set libraries [lrange $arguments 5 end]
foreach path [concat $database $spef $sdc $libraries [list $saif_folder/evaluations.txt]] {
  if {![file exists $path]} {
    fail "$path not found"
  }
}
file mkdir $out_folder

# Load the typical corner
set start [clock seconds]
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
say "design loaded in [expr {[clock seconds] - $start}] s"

# Write the nets that the database marks CLOCK
set handle [open $out_folder/clock_nets.txt w]
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $handle [$net getName]
    incr clock_nets
  }
}
close $handle
if {$clock_nets == 0} {
  fail "no net is marked CLOCK in $database"
}
say "$clock_nets clock nets"

# Evaluate each activity file
set handle [open $saif_folder/evaluations.txt]
set evaluations [split [string trim [read $handle]] "\n"]
close $handle
set scene [sta::cmd_scene]
foreach evaluation $evaluations {
  set start [clock seconds]
  read_saif -scope gilia_acq_tb/dut $saif_folder/$evaluation.saif

  # Count the pins left to the default activity
  with_output_to_variable annotation {
    report_activity_annotation -report_unannotated
  }
  if {![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]} {
    fail "no unannotated count in the activity annotation report"
  }
  set handle [open $out_folder/${evaluation}_unannotated.txt w]
  puts -nonewline $handle $annotation
  close $handle
  set design [sta::design_power $scene]
  set handle [open $out_folder/$evaluation.tsv w]
  puts $handle "# design [join $design { }]"
  puts $handle "# unannotated $unannotated"
  foreach instance [get_cells *] {
    set cell [get_lib_cells -quiet -of_objects $instance]
    if {$cell eq ""} {
      continue
    }
    puts $handle "[get_full_name $instance]\t[get_name $cell]\t[join [sta::instance_power $instance $scene] \t]"
  }
  close $handle
  say [format "%-22s %.3f mW, %d pins unannotated, %d s" $evaluation [expr {[lindex $design 3] * 1e3}] \
    $unannotated [expr {[clock seconds] - $start}]]
}
say "done"
