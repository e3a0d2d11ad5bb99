# Spine cut by an incremental detailed route

# Run from the project root on a build folder that holds 7_final.odb and 8_1_eco.odb:
#   BUILD_DIR=FOLDER openroad -no_init -exit runs/spine_cut_repro.tcl
# The first session lists the ECO's changed cells. The second reroutes only the nets on those
# cells in 7_final.odb, with no cell changed, compares every spine net's length and lists
# the open nets by extraction. REPRO_NO_NDR=1 first takes the clock_spine rule off, as the
# ECO does.

source flow/backend.tcl
set_thread_count 4
read_views
set block_file $build_dir/spine_cut_changes.txt

# List the cells of the ECO's output
if {![file exists $block_file]} {
  read_db $build_dir/8_1_eco.odb
  set handle [open $block_file w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $handle [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  close $handle
  puts "repro: cells of 8_1_eco.odb listed, run again for the route"
  exit
}
read_db $build_dir/7_final.odb
set block [ord::get_db_block]

# Find the nets on cells that the ECO resized, moved or removed
set after {}
foreach line [split [read_text $block_file] \n] {
  if {[llength $line] == 3} {
    dict set after [lindex $line 0] [lrange $line 1 2]
  }
}
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} continue
  if {[dict exists $after $name] && [dict get $after $name] eq [list $master [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

# Measure the spine nets
set spine_names {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend spine_names [$net getName]
  }
}
proc spine_lengths {file} {
  report_wire_length -net $::spine_names -detailed_route -file $file
  set lengths {}
  foreach line [split [read_text $file] \n] {
    if {[regexp {^drt: (\S+) (\S+)} $line -> name length]} {
      dict set lengths $name $length
    }
  }
  return $lengths
}
set before [spine_lengths $report_dir/spine_cut_before.txt]
puts "repro: [dict size $nets] nets to reroute, [llength $spine_names] spine nets, none of them rerouted: [expr {![llength [lmap name $spine_names {expr {[dict exists $nets $name] ? $name : [continue]}}]]}]"

# Take the rule off when asked, as the ECO does
if {[info exists ::env(REPRO_NO_NDR)]} {
  foreach name $spine_names {
    [$block findNet $name] setNonDefaultRule NULL
  }
  puts "repro: clock_spine rule taken off the spine nets"
}

# Reroute those nets alone
remove_fillers
set_route_adjustments
global_route -start_incremental
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/spine_cut_drc.rpt -verbose 0
puts "repro: router violations [count_route_violations $report_dir/spine_cut_drc.rpt]"

# Compare the spine nets
set cut 0
dict for {name length} [spine_lengths $report_dir/spine_cut_after.txt] {
  set old [dict get $before $name]
  set flag [expr {$length < $old - 20.0 ? "CUT" : ""}]
  if {$flag ne ""} { incr cut }
  puts [format "repro: %-24s %8.1f um before, %8.1f um after %s" $name $old $length $flag]
}
puts "repro: $cut spine nets cut"

# List the open nets by extraction, in a session of its own as the repair stage does
set variant [expr {[info exists ::env(REPRO_NO_NDR)] ? "no_rule" : "rule"}]
set database $build_dir/spine_cut_$variant.odb
write_db $database
set output $report_dir/spine_cut_${variant}_open_nets.txt
exec env OPEN_NETS_DB=$database OPEN_NETS_OUT=$output openroad -no_init -exit flow/open_nets.tcl \
  >$report_dir/spine_cut_${variant}_open_nets.log 2>@1
set open [split [string trim [read_text $output]] \n]
puts "repro: [llength $open] open nets: [join $open {, }]"
