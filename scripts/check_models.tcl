#!/bin/sh
# Timing model check \
CHECK_ARGUMENTS="$*" sta -no_init -no_splash -exit "$0"; status=$?; [ $status -eq 0 ] || [ $status -eq 2 ] || echo "MODELS FAIL: sta stopped with status $status"; exit $status

# Tolerance of the plan: 2% or 50 ps, whichever is larger
set relative_tolerance 0.02
set absolute_tolerance 0.050

# Kit views of each corner: cells, SRAMs
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc say {text} {
  puts "models: $text"
}

proc stop {reason} {
  puts "MODELS FAIL: $reason"
  exit 2
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Read the arguments
set started [clock milliseconds]
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set arguments [expr {[info exists ::env(CHECK_ARGUMENTS)] ? $::env(CHECK_ARGUMENTS) : ""}]
if {[llength $arguments] != 4} {
  puts "usage: scripts/check_models.tcl CORNER LIBERTY NETLIST SPEF"
  stop "expected a corner (slow, typ or fast), its Liberty view, the routed netlist and its SPEF"
}
lassign $arguments corner liberty netlist spef
lassign [lmap path [list $liberty $netlist $spef] {file normalize $path}] liberty netlist spef
set ::env(CHECK_ARGUMENTS) [list $corner $liberty $netlist $spef]
if {![dict exists $corner_views $corner]} {
  stop "unknown corner $corner"
}
cd $root
set role [expr {[info exists ::env(CHECK_ROLE)] ? $::env(CHECK_ROLE) : "judge"}]

# Find the block's ports in the netlist header
proc block_ports {netlist} {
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
  return $ports
}

# Time the block or its model with zero port budgets and no uncertainty
# Each arc then reads straight from a slack: setup is the period less the slack, hold the
# negated slack, and a clock-to-output delay the period less the setup slack at the port.
proc measure {role} {
  global corner corner_views netlist spef liberty
  lassign [dict get $corner_views $corner] cell_suffix sram_suffix
  set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $library_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
  if {$role eq "block"} {
    foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
      read_liberty $library_dir/sg13g2_sram/lib/${name}_$sram_suffix.lib
    }
    read_verilog $netlist
    link_design gilia_acq
    read_sdc constraints/gilia_acq_func.sdc
    read_spef $spef
    set_propagated_clock [all_clocks]
  } else {
    # Wrap the model cell in a netlist with the block's ports
    read_liberty $liberty
    set ports [block_ports $netlist]
    set declarations {}
    set connections {}
    dict for {name entry} $ports {
      lassign $entry direction msb lsb
      lappend declarations "  $direction [expr {$msb eq {} ? {} : "\[$msb:$lsb\] "}]$name;"
      lappend connections ".$name\($name)"
    }
    set wrapper_handle [file tempfile wrapper /tmp/model_wrapper.v]
    puts $wrapper_handle "module gilia_acq_model ([join [dict keys $ports] {, }]);"
    puts $wrapper_handle [join $declarations \n]
    puts $wrapper_handle "  gilia_acq u_model ([join $connections {, }]);"
    puts $wrapper_handle "endmodule"
    close $wrapper_handle
    read_verilog $wrapper
    file delete $wrapper
    link_design gilia_acq_model

    # Time the model under the SDC, derates included
    # The view carries the derates in its check and clock tree arcs. Its clock-to-output
    # arcs are plain and take the SDC's cell derates here, as they will at the top.
    read_sdc constraints/gilia_acq_func.sdc
    set_propagated_clock [all_clocks]
  }
  set clock [get_clocks clk]
  set period [get_property $clock period]
  set_clock_uncertainty 0 $clock
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] eq "clk" ? [continue] : $port}}]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock [all_outputs]

  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {kind side} {setup max hold min} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} continue
        set slack [get_property [lindex $ends 0] slack]
        set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
        puts [format "measure %s %s %s %.5f" $kind $name $edge $value]
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} continue
      puts [format "measure delay %s %s %.5f" $name $edge [expr {$period - [get_property [lindex $ends 0] slack]}]]
    }
  }

  # Clock insertion over the registers and SRAMs, from the loads of the clock pin
  if {$role eq "block"} {
    set roots [get_pins -of_objects [get_nets clk] -filter "direction == input"]
    foreach edge {rise fall} {
      set root_late [tcl::mathfunc::max {*}[lmap pin $roots {get_property $pin arrival_max_$edge}]]
      set root_early [tcl::mathfunc::min {*}[lmap pin $roots {get_property $pin arrival_min_$edge}]]
      set late {}
      set early {}
      foreach pin [all_registers -clock_pins] {
        lappend late [get_property $pin arrival_max_$edge]
        lappend early [get_property $pin arrival_min_$edge]
      }
      puts [format "measure clock_max clk %s %.5f" $edge [expr {[tcl::mathfunc::max {*}$late] - $root_late}]]
      puts [format "measure clock_min clk %s %.5f" $edge [expr {[tcl::mathfunc::min {*}$early] - $root_early}]]
    }
  }
}

if {$role ne "judge"} {
  measure $role
  exit 0
}

# Check the inputs
foreach path [list $liberty $netlist $spef] {
  if {![file exists $path]} {
    stop "$path not found"
  }
}
if {![info exists ::env(PDK_ROOT)]} {
  stop "PDK_ROOT is not set"
}

# List the arcs of the Liberty view
set arcs {}
set pin ""
set related ""
foreach line [split [read_text $liberty] \n] {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set related ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type]} {
    if {$pin eq ""} {
      stop "a timing group in $liberty stands outside any pin"
    }
    switch $type {
      setup_rising {set kind setup}
      hold_rising {set kind hold}
      rising_edge {set kind delay}
      max_clock_tree_path {set kind clock_max}
      min_clock_tree_path {set kind clock_min}
      default {stop "$pin has a $type arc, which this check cannot compare"}
    }
    if {$kind ni {clock_max clock_min} && $related ne "clk"} {
      stop "$pin has a $type arc related to '$related', not clk"
    }
    foreach edge {rise fall} {
      dict set arcs [list $kind $pin $edge] 1
    }
  }
}
say "[dict size $arcs] arc edges in $liberty"
if {![dict size $arcs]} {
  stop "$liberty has no timing arcs"
}

# Measure the block and its model, each in a session of its own
set measured {}
foreach role {block model} {
  say "timing the $role at the $corner corner"
  set ::env(CHECK_ROLE) $role
  set status [catch {exec sta -no_init -no_splash -exit $script 2>@1} output]
  unset ::env(CHECK_ROLE)
  set lines [regexp -all -inline -line {^measure \S+ \S+ \S+ \S+$} $output]
  if {$status || ![llength $lines]} {
    puts [join [lrange [split $output \n] end-10 end] \n]
    stop "the $role session failed"
  }
  foreach line $lines {
    lassign $line - kind pin edge value
    dict set measured $role [list $kind $pin $edge] $value
  }
  say "[llength $lines] figures from the $role"
}

# Compare every arc edge
set text [read_text $liberty]
set failures {}
set worst_margin inf
set rows {}
foreach key [lsort -dictionary [dict keys $arcs]] {
  lassign $key kind pin edge
  set label "$kind $pin $edge"
  if {![dict exists $measured block $key]} {
    lappend failures [list -inf "$label has no path in the block"]
    continue
  }
  if {![dict exists $measured model $key] && $kind ni {clock_max clock_min}} {
    lappend failures [list -inf "$label has no path through the model"]
    continue
  }
  set block [dict get $measured block $key]
  if {$kind in {clock_max clock_min}} {
    # Read the insertion straight from the view, since a model's clock tree arcs do not time paths
    set type [expr {$kind eq "clock_max" ? "max_clock_tree_path" : "min_clock_tree_path"}]
    set table [expr {$edge eq "rise" ? "cell_rise" : "cell_fall"}]
    set pattern [string map [list TYPE $type TABLE $table] {timing_type\s*:\s*TYPE;(?:(?!timing\s*\().)*?TABLE\s*\([^)]*\)\s*\{\s*values\("([-0-9.eE+]+)"\)}]
    if {![regexp $pattern $text -> model]} {
      lappend failures [list -inf "$label has no scalar value in the view"]
      continue
    }
  } else {
    set model [dict get $measured model $key]
  }
  set difference [expr {$model - $block}]
  set allowed [expr {max($absolute_tolerance, $relative_tolerance * abs($block))}]
  set margin [expr {$allowed - abs($difference)}]
  set worst_margin [expr {min($worst_margin, $margin)}]
  lappend rows [list $margin $label $block $model $difference $allowed]
  if {$margin < 0} {
    lappend failures [list $margin [format "%s: model %.3f ns against STA %.3f ns, off by %.3f ns (allowed %.3f)" \
      $label $model $block $difference $allowed]]
  }
}
foreach {role} {block model} {
  foreach key [dict keys [dict get $measured $role]] {
    if {![dict exists $arcs $key]} {
      say "note: the $role times [join $key { }], which the view has no arc for"
    }
  }
}

# Report
puts [format "models: %-44s %9s %9s %9s %9s" "closest arcs" sta_ns model_ns diff_ns allowed]
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {[info exists ::env(CHECK_VERBOSE)] ? "end" : 14}]] {
  lassign $row margin label block model difference allowed
  puts [format "models: %-44s %9.3f %9.3f %9.3f %9.3f" $label $block $model $difference $allowed]
}
say [format "%d arc edges compared at the %s corner, closest margin %.3f ns, took %.0f s" [llength $rows] $corner \
  $worst_margin [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $failures]} {
  set failures [lmap entry [lsort -real -index 0 $failures] {lindex $entry 1}]
  say "[llength $failures] arc edges fail, the worst ten:"
  foreach failure [lrange $failures 0 9] {
    say "FAIL $failure"
  }
  set more [expr {[llength $failures] > 1 ? " (and [expr {[llength $failures] - 1}] more)" : ""}]
  puts "MODELS FAIL: [lindex $failures 0]$more"
  exit 2
}
puts "MODELS PASS"
exit 0
