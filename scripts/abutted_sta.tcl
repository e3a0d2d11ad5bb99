#!/bin/sh
# Abutted pair timing \
CHECK_ARGUMENTS="$*" sta -no_init -no_splash -exit "$0"; status=$?; [ $status -eq 0 ] || [ $status -eq 2 ] || echo "ABUTTED FAIL: sta stopped with status $status"; exit $status

# Clock arrival of the east instance after the west one
set east_lag 0.2

set failures {}

proc say {text} {
  puts "abutted: $text"
}

proc fail {text} {
  lappend ::failures $text
  puts "abutted: FAIL $text"
}

proc finish {} {
  if {[llength $::failures]} {
    set more [expr {[llength $::failures] > 1 ? " (and [expr {[llength $::failures] - 1}] more)" : ""}]
    puts "ABUTTED FAIL: [lindex $::failures 0]$more"
    exit 2
  }
  puts "ABUTTED PASS"
  exit 0
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Read the arguments
# The slow SPEF defaults to the fast one's path with fast replaced by slow.
set started [clock milliseconds]
set root [file dirname [file dirname [file normalize [info script]]]]
set arguments [expr {[info exists ::env(CHECK_ARGUMENTS)] ? $::env(CHECK_ARGUMENTS) : ""}]
if {[llength $arguments] < 2 || [llength $arguments] > 3} {
  puts "usage: scripts/abutted_sta.tcl NETLIST SPEF_FAST \[SPEF_SLOW\]"
  puts "ABUTTED FAIL: expected a netlist and its fast-corner SPEF"
  exit 2
}
lassign [lmap path $arguments {file normalize $path}] netlist spef_fast spef_slow
if {$spef_slow eq ""} {
  set spef_slow [file join [file dirname $spef_fast] [string map {fast slow} [file tail $spef_fast]]]
}
cd $root
foreach path [list $netlist $spef_fast $spef_slow] {
  if {![file exists $path]} {
    fail "$path not found"
  }
}
if {![info exists ::env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
}
if {[llength $failures]} finish

# Take clock uncertainty, derates and the clock driver from the functional SDC
set sdc [read_text constraints/gilia_acq_func.sdc]
foreach {name pattern} {
  setup_uncertainty {set_clock_uncertainty -setup (\S+) }
  hold_uncertainty {set_clock_uncertainty -hold (\S+) }
  early_cell {set_timing_derate -early (\S+) -cell_delay}
  late_cell {set_timing_derate -late (\S+) -cell_delay}
  early_net {set_timing_derate -early (\S+) -net_delay}
  late_net {set_timing_derate -late (\S+) -net_delay}
  clock_driver {set_driving_cell -lib_cell (\S+) -pin \S+ \[get_ports clk\]}
} {
  if {![regexp $pattern $sdc -> value]} {
    fail "constraints/gilia_acq_func.sdc has no line like '$pattern'"
    continue
  }
  set $name $value
}
if {[llength $failures]} finish
say "from the functional SDC: uncertainty $setup_uncertainty setup and $hold_uncertainty hold,\
derates $early_cell/$late_cell on cells and $early_net/$late_net on nets, clock driver $clock_driver"

# Find the block's ports in the netlist header
set ports {}
set handle [open $netlist]
set inside 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*module\s+gilia_acq\M} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
    dict set ports $name [list $direction $msb $lsb]
  } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $handle
set chain_inputs [lsort [lmap name [dict keys $ports] {expr {[regexp {^(sample|config|report)_in_} $name] ? $name : [continue]}}]]
say "[dict size $ports] ports, [llength $chain_inputs] chain inputs"
if {![llength $chain_inputs]} {
  fail "no chain inputs found in $netlist"
  finish
}

# Write the pair: u_west's chain outputs drive u_east's chain inputs
# u_east takes the clock at a port of its own, so that its clock can be given the lag as source latency.
proc range {entry} {
  lassign $entry direction msb lsb
  return [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
}
set pair_ports {clk clk_east rst_n}
set declarations [list "  input clk;" "  input clk_east;" "  input rst_n;"]
set wires {}
set west_connections {}
set east_connections {}
dict for {name entry} $ports {
  lassign $entry direction
  switch -regexp -- $name {
    {^clk$} {
      lappend west_connections ".clk(clk)"
      lappend east_connections ".clk(clk_east)"
    }
    {^rst_n$} {
      lappend west_connections ".rst_n(rst_n)"
      lappend east_connections ".rst_n(rst_n)"
    }
    {^scan_en$} {
      lappend west_connections ".scan_en(1'b0)"
      lappend east_connections ".scan_en(1'b0)"
    }
    {^(scan_in|instance_id)$} {
      lassign $entry direction msb lsb
      set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
      lappend west_connections ".$name\(${width}'d0)"
      lappend east_connections ".$name\(${width}'d[expr {$name eq "instance_id"}])"
    }
    {_in_} {
      set link [string map {_in_ _out_} $name]
      lappend pair_ports west_$name
      lappend declarations "  input [range $entry]west_$name;"
      lappend wires "  wire [range $entry]link_$link;"
      lappend west_connections ".$name\(west_$name)"
      lappend east_connections ".$name\(link_$link)"
    }
    {_out_} {
      lappend pair_ports east_$name
      lappend declarations "  output [range $entry]east_$name;"
      lappend west_connections ".$name\(link_$name)"
      lappend east_connections ".$name\(east_$name)"
    }
    default {
      if {$direction eq "output"} {
        lappend pair_ports west_$name east_$name
        lappend declarations "  output [range $entry]west_$name;" "  output [range $entry]east_$name;"
        lappend west_connections ".$name\(west_$name)"
        lappend east_connections ".$name\(east_$name)"
      } else {
        fail "no rule for the input $name in the pair"
      }
    }
  }
}
if {[llength $failures]} finish
set pair_handle [file tempfile pair_path /tmp/abutted_pair.v]
puts $pair_handle "module gilia_acq_pair ([join $pair_ports {, }]);"
puts $pair_handle [join [concat $declarations $wires] \n]
puts $pair_handle "  gilia_acq u_west ([join $west_connections {, }]);"
puts $pair_handle "  gilia_acq u_east ([join $east_connections {, }]);"
puts $pair_handle "endmodule"
close $pair_handle

# Load both corners
set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners fast slow
foreach {corner cell_suffix sram_suffix} {fast fast_1p32V_m40C fast_1p32V_m55C slow slow_1p08V_125C slow_1p08V_125C} {
  set libraries [list $library_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
  foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    lappend libraries $library_dir/sg13g2_sram/lib/${name}_$sram_suffix.lib
  }
  foreach library $libraries {
    if {![file exists $library]} {
      fail "Liberty $library not found"
      finish
    }
    read_liberty -corner $corner $library
  }
}
say "reading $netlist twice"
read_verilog $netlist
read_verilog $pair_path
file delete $pair_path
link_design gilia_acq_pair
say "linked [llength [get_cells -hierarchical *]] cells"
foreach corner {fast slow} spef [list $spef_fast $spef_slow] {
  foreach instance {u_west u_east} {
    say "$corner parasitics of $instance from $spef"
    read_spef -corner $corner -path $instance $spef
  }
}

# Clock both instances, u_east late by the lag
set period [expr {[regexp {create_clock -name clk -period (\S+)} $sdc -> value] ? $value : ""}]
if {$period eq ""} {
  fail "constraints/gilia_acq_func.sdc has no clk period"
  finish
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name clk_east -period $period [get_ports clk_east]
set_clock_latency -source $east_lag [get_clocks clk_east]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $clock_driver [get_ports {clk clk_east}]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_clock_uncertainty -setup $setup_uncertainty -from [get_clocks clk] -to [get_clocks clk_east]
set_clock_uncertainty -hold $hold_uncertainty -from [get_clocks clk] -to [get_clocks clk_east]
set_timing_derate -early $early_cell -cell_delay
set_timing_derate -late $late_cell -cell_delay
set_timing_derate -early $early_net -net_delay
set_timing_derate -late $late_net -net_delay
say "clk_east arrives $east_lag ns after clk, period $period ns"

# Time the paths across the abutment
set crossing [get_pins [lmap name $chain_inputs {string cat u_east/ $name *}]]
say "[llength $crossing] crossing pins"
foreach {check corner side} {hold fast min setup slow max} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -through $crossing \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no $check paths cross from u_west to u_east"
    continue
  }
  set worst [get_property [lindex $ends 0] slack]
  set failing 0
  foreach path_end $ends {
    if {[get_property $path_end slack] < 0} {
      incr failing
    }
  }
  say [format "%s at %s: %d endpoints, worst slack %.3f ns, %d negative" $check $corner [llength $ends] $worst $failing]
  foreach path_end [lrange $ends 0 4] {
    puts [format "abutted:   %7.3f  %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  if {$failing} {
    fail [format "%d %s paths across the abutment fail at the %s corner, worst %.3f ns" $failing $check $corner $worst]
  }
  if {$check eq "hold"} {
    report_checks -path_delay min -scenes fast -through $crossing -format full_clock_expanded -digits 3
  }
}

say [format "took %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
finish
