# Metal-only ECO on the routed database

source flow/backend.tcl

# Keep to the six threads of the flow setup, since the router's result depends on the count
set thread_count 6

# Name the ECO, its input database, its connections and its folder
if {![info exists ::env(ECO)] || $::env(ECO) eq ""} {
  utl::error FLW 110 "name the ECO, as in make metal-eco ECO=probe-1"
}
set eco $::env(ECO)
set eco_db [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "$build_dir/final.odb"}]
set connections [expr {[info exists ::env(ECO_CONNECTIONS)] ? $::env(ECO_CONNECTIONS) : "eco/$eco/connections.txt"}]
set eco_dir $build_dir/eco/$eco
set report_dir $eco_dir/reports
file mkdir $report_dir
begin_stage metal_eco

# Time each step
set step_times {}
set step_start [clock seconds]
proc end_step {name} {
  set seconds [expr {[clock seconds] - $::step_start}]
  lappend ::step_times $name $seconds
  note [format "Step %-28s %4d s" $name $seconds]
  set ::step_start [clock seconds]
}

# Read the released database
read_views
read_db $eco_db
set ::clock_tree_built 1
read_constraints $func_sdc
if {[file exists eco/$eco/func.sdc]} {
  read_constraints eco/$eco/func.sdc
}
set_wire_parasitics
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
note "Database: $eco_db"
note "Connections: $connections"
end_step read

# Look up a net by its name in the netlist
# The database keeps bus brackets escaped.
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Look up an instance pin, written INSTANCE/PIN
proc find_pin {name} {
  set slash [string last / $name]
  if {$slash < 1} {
    utl::error FLW 111 "$name is not a pin (INSTANCE/PIN)"
  }
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 112 "no instance $inst_name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 113 "no pin $name"
  }
  return $iterm
}

# Read the connections
# Each line is 'cut PIN' or 'connect PIN NET'. A NET with a slash is another pin, whose net is
# meant, and a NET that does not exist yet is made.
set edits {}
set line_number 0
foreach line [split [read_text $connections] \n] {
  incr line_number
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  set verb [lindex $words 0]
  if {!($verb eq "cut" && [llength $words] == 2) && !($verb eq "connect" && [llength $words] == 3)} {
    utl::error FLW 114 "$connections:$line_number: expected 'cut PIN' or 'connect PIN NET', read '[string trim $line]'"
  }
  lappend edits $line_number $verb [lindex $words 1] [lindex $words 2]
}
note "Edits: [expr {[llength $edits] / 4}] pins"

# Find the clock net with the most loads, antenna diodes aside
proc largest_clock_fanout {} {
  set largest {{} 0}
  foreach net [clock_network_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
        incr loads
      }
    }
    if {$loads > [lindex $largest 1]} {
      set largest [list [$net getName] $loads]
    }
  }
  return $largest
}
note [format "Largest clock-net fanout before the edits: %d loads on %s" {*}[lreverse [largest_clock_fanout]]]

# Record the cells
# The stage makes no cell, so every instance must come out with the same master, origin and
# orientation, which scripts/same_cells.tcl checks on the written database.
set instance_count [llength [$block getInsts]]
note "Instances: $instance_count"

# Take the non-default rule off the routed nets
# The incremental detailed route reworks wires of the clock_spine rule near the edits, and on
# trial-3's detail-route database it left two clock branches over the antenna ratio, which
# jumpers did not mend. Without the rule the routed wires stay as they are. The release's own
# ECO stage takes the rule off too, so its final database has none left.
set rule_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rule_nets
  }
}
note "Non-default rule taken off $rule_nets nets"

# Start the incremental route ahead of the edits
set_route_adjustments
global_route -start_incremental
end_step start_incremental

# Make the edits
# Spare cells and tie nets are dont_touch, which also bars their pins from moving, so the flag
# is lifted for each edit and put back afterwards.
set touched {}
set held {}
foreach {line_number verb pin_name net_name} $edits {
  set iterm [find_pin $pin_name]
  set inst [$iterm getInst]
  set old_net [$iterm getNet]
  set new_net NULL
  if {$verb eq "connect"} {
    if {[string first / $net_name] >= 0} {
      set new_net [[find_pin $net_name] getNet]
      if {$new_net eq "NULL"} {
        utl::error FLW 115 "$connections:$line_number: $net_name is on no net"
      }
    } else {
      set new_net [find_net $net_name]
      if {$new_net eq "NULL"} {
        set new_net [odb::dbNet_create $block $net_name]
        note "Net $net_name made"
      }
    }
  }
  foreach object [list $inst $old_net $new_net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      dict set held $object 1
    }
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
    dict set touched [$old_net getName] $old_net
  }
  if {$new_net ne "NULL"} {
    $iterm connect $new_net
    dict set touched [$new_net getName] $new_net
  }
  note [format "%-7s %-28s from %-28s to %s" $verb $pin_name \
    [expr {$old_net eq "NULL" ? "no net" : [$old_net getName]}] [expr {$new_net eq "NULL" ? "no net" : [$new_net getName]}]]
}
dict for {object flag} $held {
  $object setDoNotTouch 1
}

# Check the touched nets: one driver each, no load left without a driver, and no more loads
# than the default_max_fanout of the kit's Liberty, antenna diodes aside
# Probe-1's first run put two loads on a buffered pass_start that already drove eight, which
# only sign-off's electrical check found.
set max_fanout 8
set faults {}
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_cell} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1} {
    lappend faults "$name has $drivers drivers"
  } elseif {$drivers == 0 && $loads > 0} {
    lappend faults "$name has $loads loads and no driver"
  }
  if {$loads > $max_fanout} {
    lappend faults "$name has $loads loads, over the fanout limit of $max_fanout"
  }
  note [format "Net %-32s drivers %d, loads %d" $name $drivers $loads]
}
if {[llength $faults]} {
  utl::error FLW 116 "the connections leave bad nets:\n[join $faults \n]"
}
end_step edits

# Destroy the touched wires, and drop nets left with no pin
set destroyed 0
set removed {}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    lappend removed $name
    odb::dbNet_destroy $net
  }
}
note "Nets touched: [dict size $touched], wires destroyed: $destroyed, nets left without pins and removed: [llength $removed] $removed"

# List the nets of an antenna report that break the rule
proc antenna_nets {report} {
  set nets {}
  set net {}
  foreach line [split [read_text $report] \n] {
    regexp {^Net: (\S+)} $line -> net
    if {[string match *VIOLATED* $line] && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# Route the touched nets
route_globally -end_incremental -congestion_report_file $report_dir/metal_eco_congestion.rpt -verbose
end_step end_incremental
set drc $report_dir/metal_eco_route_drc.rpt
detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1
set violations [count_route_violations $drc]
note "Router violations: $violations"
end_step detailed_route
set antennas [check_antennas -report_file $report_dir/metal_eco_antennas.txt]
note "Antenna violations: $antennas nets [antenna_nets $report_dir/metal_eco_antennas.txt]"
end_step check_antennas

# Stop on a routing or antenna violation
# Repair would add diodes, which no metal-only change may do.
if {$violations} {
  utl::error FLW 117 "$violations router violations are left, see $drc"
}
if {$antennas} {
  utl::error FLW 118 "$antennas nets break the antenna rule, see $report_dir/metal_eco_antennas.txt"
}

# Write the database, DEF and netlists before extraction, which drops the router's patches
if {[llength [$block getInsts]] != $instance_count} {
  utl::error FLW 119 "the instance count went from $instance_count to [llength [$block getInsts]]"
}
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v
write_verilog -include_pwr_gnd $eco_dir/final_lvs.v
note "Written: $eco_dir/final.odb, final.def, final.v, final_lvs.v"
end_step write

# Stream the GDS
set gds_files [list $cell_dir/gds/sg13g2_stdcell.gds]
foreach name $macro_names {
  lappend gds_files $sram_dir/gds/$name.gds
}
if {[catch {exec $::env(PYTHON_EXE) flow/stream_gds.py $eco_dir/final.def $eco_dir/final.gds --top $top \
  --map $kit_dir/libs.tech/klayout/tech/sg13g2.map --lef $tech_lef $cell_lef {*}$macro_lefs --gds {*}$gds_files 2>@1} message]} {
  utl::error FLW 47 "the GDS was not written: $message"
}
note [lindex [split [string trim $message] \n] end]
end_step stream_gds

# Compare every cell with the input database
if {[catch {exec scripts/same_cells.tcl $eco_db $eco_dir/final.odb >$report_dir/metal_eco_cells.txt 2>@1}]} {
  utl::error FLW 120 "cells differ from the input, see $report_dir/metal_eco_cells.txt:\n[read_text $report_dir/metal_eco_cells.txt]"
}
note [lindex [split [string trim [read_text $report_dir/metal_eco_cells.txt]] \n] end]
end_step same_cells

# Extract, and time the result
extract_corner_spefs $eco_dir/final
note "After the ECO, extracted:"
report_corner_slack
report_clock_insertion
note [format "Largest clock-net fanout after the edits: %d loads on %s" {*}[lreverse [largest_clock_fanout]]]
end_step extract_and_time

# Find open nets in the extracted network
# The router's incremental passes can leave a net with a gap and no violation. A load that the
# extracted network misses marks its driver as partially annotated, and a driver with loads
# but no wire is unannotated.
set open_report $report_dir/metal_eco_annotation.txt
report_parasitic_annotation -report_unannotated > $open_report
set open {}
set section {}
foreach line [split [read_text $open_report] \n] {
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found } $line]} {
    set section {}
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    set port [$block findBTerm $driver]
    set net [expr {$port ne "NULL" ? [$port getNet] : [[sta::sta_to_db_pin [get_pins $driver]] getNet]}]
    if {$net eq "NULL"} continue
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    incr loads [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]
    if {$section eq "partial" || $loads} {
      lappend open [$net getName]
    }
  }
}
set open [lsort -unique $open]

# Compare them with the input database's, in a session of its own
# The check reads short nets whose connection is a router patch as open, since extraction
# drops the patches, and trial-3's routed database had 180 such nets before any edit. Only a
# net that the input did not have open stops the stage.
set new_open {}
if {[llength $open]} {
  set input_report $report_dir/metal_eco_input_open_nets.txt
  if {[catch {exec env OPEN_NETS_DB=$eco_db OPEN_NETS_OUT=$input_report \
      openroad -no_init -exit flow/open_nets.tcl >$report_dir/metal_eco_input_open_nets.log 2>@1} message]} {
    utl::error FLW 123 "the open net check of $eco_db failed: $message"
  }
  set input_open [split [string trim [read_text $input_report]] \n]
  set new_open [lmap name $open {expr {$name in $input_open ? [continue] : $name}}]
}
note "Open nets: [llength $open], of which [expr {[llength $open] - [llength $new_open]}] were open in the input ($open_report)"
if {[llength $new_open]} {
  utl::error FLW 122 "nets open after routing that the input had closed: [join $new_open {, }]"
}
end_step open_nets

# Tabulate the step times
set handle [open $report_dir/metal_eco_times.txt w]
foreach {name seconds} $step_times {
  puts $handle [format "%-20s %6d" $name $seconds]
}
close $handle
end_stage
