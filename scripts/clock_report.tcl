#!/bin/sh
# Clock insertion and skew \
CHECK_ARGUMENTS="$*" openroad -no_init -no_splash -exit "$0"; status=$?; [ $status -eq 0 ] || [ $status -eq 2 ] || echo "CLOCK FAIL: openroad stopped with status $status"; exit $status

# Targets at the slow corner
set max_insertion 2.7
set max_skew 0.6
set sram_lead 0.3
set corner slow_1p08V_125C

set failures {}

proc say {text} {
  puts "clock: $text"
}

proc fail {text} {
  lappend ::failures $text
  puts "clock: FAIL $text"
}

proc finish {} {
  if {[llength $::failures]} {
    set more [expr {[llength $::failures] > 1 ? " (and [expr {[llength $::failures] - 1}] more)" : ""}]
    puts "CLOCK FAIL: [lindex $::failures 0]$more"
    exit 2
  }
  puts "CLOCK PASS"
  exit 0
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Read the arguments
set started [clock milliseconds]
set root [file dirname [file dirname [file normalize [info script]]]]
set arguments [expr {[info exists ::env(CHECK_ARGUMENTS)] ? $::env(CHECK_ARGUMENTS) : ""}]
if {[llength $arguments] < 1 || [llength $arguments] > 2} {
  puts "usage: scripts/clock_report.tcl DB \[SPEF_SLOW\]"
  puts "CLOCK FAIL: expected a database and its slow-corner SPEF"
  exit 2
}
lassign [lmap path $arguments {file normalize $path}] db_path spef_path
cd $root
foreach path [list $db_path $spef_path] {
  if {$path ne "" && ![file exists $path]} {
    fail "$path not found"
    finish
  }
}
if {![info exists ::env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
  finish
}

# Load the database and the slow views
set_thread_count 4
say "reading $db_path"
read_db $db_path
set block [ord::get_db_block]
set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $library_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach name [dict keys $macro_masters] {
  lappend libraries $library_dir/sg13g2_sram/lib/${name}_$corner.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    fail "Liberty $library not found"
    finish
  }
  read_liberty $library
}

# Time the functional mode with propagated clocks
read_sdc constraints/gilia_acq_func.sdc
set_propagated_clock [all_clocks]
if {$spef_path ne ""} {
  say "parasitics from $spef_path"
  read_spef $spef_path
} else {
  say "no SPEF given: wire parasitics estimated from placement with the flow's layer RC (an estimate)"
  source flow/setup.tcl
  set_wire_parasitics
  estimate_parasitics -placement
}
say "slow corner $corner, propagated clocks and the derates of the functional SDC"
say "late arrivals of the rising edge, counted from the input of the SDC's driver on clk"

# Collect the sinks by class
set sinks {}
foreach pin [all_registers -clock_pins] {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  dict set sinks [get_full_name $pin] [expr {[dict exists $macro_masters $reference] ? "sram" : "register"}]
}
foreach cell [get_cells -quiet -filter "ref_name =~ *lgcp*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      dict set sinks [get_full_name $pin] gate
    }
  }
}
foreach class {register gate sram} {
  set count [llength [dict keys [dict filter $sinks value $class]]]
  say "$count $class clock pins"
  if {$count == 0} {
    fail "no $class clock pins found"
  }
}
if {[llength $failures]} finish

# Take the late arrival of the rising edge at every sink
set arrivals {}
set unclocked {}
dict for {name class} $sinks {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked $name
    continue
  }
  lappend arrivals [list $name $class $arrival]
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks have no clock arrival, such as [lrange $unclocked 0 2]"
}
if {![llength $arrivals]} finish

# Summarize by class
puts [format "clock: %-10s %6s %8s %8s %8s" class sinks min_ns mean_ns max_ns]
set class_means {}
foreach class {register gate sram} {
  set values [lmap entry $arrivals {expr {[lindex $entry 1] eq $class ? [lindex $entry 2] : [continue]}}]
  if {![llength $values]} continue
  dict set class_means $class [mean $values]
  puts [format "clock: %-10s %6d %8.3f %8.3f %8.3f" $class [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
# Registers and SRAM clock pins are the sinks; a clock gate's clock pin is a node of the tree
set all [lmap entry $arrivals {expr {[lindex $entry 1] ne "gate" ? [lindex $entry 2] : [continue]}}]
set insertion [tcl::mathfunc::max {*}$all]
set earliest [tcl::mathfunc::min {*}$all]
set skew [expr {$insertion - $earliest}]

# Compare the SRAM clock pins with the register mean
set register_mean [dict get $class_means register]
say [format "SRAM clock pins against the register mean of %.3f ns (the plan has them about %.1f ns ahead)" $register_mean $sram_lead]
foreach entry [lsort -index 0 -dictionary $arrivals] {
  lassign $entry name class arrival
  if {$class ne "sram"} continue
  set lead [expr {$register_mean - $arrival}]
  puts [format "clock:   %-58s %7.3f ns, %6.3f ns %s" $name $arrival [expr {abs($lead)}] [expr {$lead >= 0 ? "ahead" : "behind"}]]
}

# List the extremes
say "ten latest sinks"
foreach entry [lrange [lsort -real -decreasing -index 2 $arrivals] 0 9] {
  lassign $entry name class arrival
  puts [format "clock:   %7.3f ns  %-8s %s" $arrival $class $name]
}
say "five earliest sinks"
foreach entry [lrange [lsort -real -increasing -index 2 $arrivals] 0 4] {
  lassign $entry name class arrival
  puts [format "clock:   %7.3f ns  %-8s %s" $arrival $class $name]
}

# Judge
set gates [lmap entry $arrivals {expr {[lindex $entry 1] eq "gate" ? [lindex $entry 2] : [continue]}}]
if {[llength $gates]} {
  say [format "clock-gate clock pins from %.3f to %.3f ns, not counted as sinks" \
    [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}$gates]]
}
say [format "insertion %.3f ns (limit %.1f), skew %.3f ns over %d register and SRAM clock pins (limit %.1f)" \
  $insertion $max_insertion $skew [llength $all] $max_skew]
if {$insertion > $max_insertion} {
  fail [format "insertion delay %.3f ns is over %.1f ns" $insertion $max_insertion]
}
if {$skew > $max_skew} {
  fail [format "skew %.3f ns is over %.1f ns" $skew $max_skew]
}
if {$spef_path eq ""} {
  say "note: placement estimate, not extracted parasitics"
}
say [format "took %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
finish
