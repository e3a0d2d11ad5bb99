# Open nets of a routed database

source flow/backend.tcl
set database $::env(OPEN_NETS_DB)
set output $::env(OPEN_NETS_OUT)

read_views
read_db $database

# Extract at the nominal corner and read the result back
# A load that the extracted network does not reach marks its driver as partially annotated.
set tech [ord::get_db_tech]
foreach {via ohms} {Via1 2.0 Via2 2.0 Via3 2.0 Via4 2.0 TopVia1 0.4 TopVia2 0.22} {
  [$tech findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set spef [file rootname $output].spef
write_spef $spef
read_spef -name check -corner typ $spef
file delete $spef
report_parasitic_annotation -name check -report_unannotated > [file rootname $output].rpt

# Find a driver's net
proc driver_net {driver} {
  set port [[ord::get_db_block] findBTerm $driver]
  if {$port ne "NULL"} {
    return [$port getNet]
  }
  set pin [get_pins -quiet $driver]
  if {[llength $pin] != 1} {
    utl::error FLW 54 "driver $driver matches [llength $pin] pins"
  }
  return [[sta::sta_to_db_pin $pin] getNet]
}

# Tell whether a net has a load, an input pin or an output port
proc has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

# Write the open nets, one a line
# A partially annotated driver has loads that its network misses, and an unannotated driver
# with loads has no wire at all.
set nets {}
set section {}
foreach line [split [read_text [file rootname $output].rpt] \n] {
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found } $line]} {
    set section {}
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    set net [driver_net $driver]
    if {$net eq "NULL"} continue
    if {$section eq "partial" || [has_load $net]} {
      lappend nets [$net getName]
    }
  }
}
set handle [open $output w]
puts -nonewline $handle [join [lsort -unique $nets] \n]
close $handle
puts "Open nets: [llength [lsort -unique $nets]]"
