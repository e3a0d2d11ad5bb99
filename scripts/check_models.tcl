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
if {[llength $arguments] != 5} {
  puts "usage: scripts/check_models.tcl CORNER LATE_LIBERTY EARLY_LIBERTY NETLIST SPEF"
  stop "expected a corner (slow, typ or fast), its late and early Liberty views, the routed netlist and its SPEF"
}
lassign $arguments corner late_liberty early_liberty netlist spef
lassign [lmap path [list $late_liberty $early_liberty $netlist $spef] {file normalize $path}] \
  late_liberty early_liberty netlist spef
set ::env(CHECK_ARGUMENTS) [list $corner $late_liberty $early_liberty $netlist $spef]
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

# Time the block or one view in one mode, with zero port budgets and no uncertainty
# Each arc then reads straight from a slack: setup is the period less the slack, hold the
# negated slack, a late clock-to-output delay the period less the setup slack at the port
# and an early one the hold slack at the port.
proc measure {role mode view} {
  global corner corner_views netlist spef
  lassign [dict get $corner_views $corner] cell_suffix sram_suffix
  set library_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty $library_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
  if {$role eq "block"} {
    foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
      read_liberty $library_dir/sg13g2_sram/lib/${name}_$sram_suffix.lib
    }
    read_verilog $netlist
    link_design gilia_acq
    read_sdc constraints/gilia_acq_$mode.sdc
    read_spef $spef
    set_propagated_clock [all_clocks]
  } else {
    # Wrap the model cell in a netlist with the block's ports
    read_liberty $view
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
    read_sdc constraints/gilia_acq_$mode.sdc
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
      foreach {kind side} {delay_max max delay_min min} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} continue
        set slack [get_property [lindex $ends 0] slack]
        puts [format "measure %s %s %s %.5f" $kind $name $edge [expr {$kind eq "delay_max" ? $period - $slack : $slack}]]
      }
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
  set view [expr {$role eq "model" ? [set $::env(CHECK_VIEW)_liberty] : ""}]
  measure $role $::env(CHECK_MODE) $view
  exit 0
}

# Check the inputs
foreach path [list $late_liberty $early_liberty $netlist $spef constraints/gilia_acq_func.sdc constraints/gilia_acq_shift.sdc] {
  if {![file exists $path]} {
    stop "$path not found"
  }
}
if {![info exists ::env(PDK_ROOT)]} {
  stop "PDK_ROOT is not set"
}

# List the arcs of a Liberty view
proc view_arcs {liberty} {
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
        default {stop "$pin has a $type arc in $liberty, which this check cannot compare"}
      }
      if {$kind ni {clock_max clock_min} && $related ne "clk"} {
        stop "$pin has a $type arc related to '$related' in $liberty, not clk"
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
  return $arcs
}

set arcs [dict create late [view_arcs $late_liberty] early [view_arcs $early_liberty]]

# Time the block in each mode and each view in each mode, each in a session of its own
set measured {}
foreach {role mode view} {block func - block shift - model func late model shift late model func early model shift early} {
  set session [string trim "$role $mode [string map {- {}} $view]"]
  say "timing the $session at the $corner corner"
  set ::env(CHECK_ROLE) $role
  set ::env(CHECK_MODE) $mode
  set ::env(CHECK_VIEW) $view
  set status [catch {exec sta -no_init -no_splash -exit $script 2>@1} output]
  unset ::env(CHECK_ROLE) ::env(CHECK_MODE) ::env(CHECK_VIEW)
  set lines [regexp -all -inline -line {^measure \S+ \S+ \S+ \S+$} $output]
  if {$status || ![llength $lines]} {
    puts [join [lrange [split $output \n] end-10 end] \n]
    stop "the $session session failed"
  }
  foreach line $lines {
    lassign $line - kind pin edge value
    dict set measured $session [list $kind $pin $edge] $value
  }
  say "[llength $lines] figures from the $session"
}

# Compare each pin in the functional mode, the scan ports also in the shift mode
# Only the pins without a functional path, such as scan_en, take their arcs from the shift model.
set pin_modes {}
foreach mode {func shift} {
  foreach key [dict keys [dict get $measured "block $mode"]] {
    set pin [lindex $key 1]
    if {$mode eq "shift" && [dict exists $pin_modes $pin] && ![string match scan_* $pin]} continue
    if {![dict exists $pin_modes $pin] || $mode ni [dict get $pin_modes $pin]} {
      dict lappend pin_modes $pin $mode
    }
  }
}
set shift_pins [lsort -dictionary [dict keys [dict filter $pin_modes value shift]]]
say "pins timed in the shift mode only: [expr {[llength $shift_pins] ? [join $shift_pins { }] : {none}}]"

# Compare every arc edge of each view
set failures {}
set rows {}
set summary {}
foreach view {late early} {
  set liberty [set ${view}_liberty]
  set text [read_text $liberty]
  set worst_margin inf
  set compared 0
  set compared_shift 0
  foreach key [lsort -dictionary [dict keys [dict get $arcs $view]]] {
    lassign $key kind pin edge
    set figure [list [expr {$kind eq "delay" ? ($view eq "late" ? "delay_max" : "delay_min") : $kind}] $pin $edge]
    foreach mode [expr {[dict exists $pin_modes $pin] ? [dict get $pin_modes $pin] : "func"}] {
      set label "$view $kind $pin $edge[expr {$mode eq "shift" ? " in shift" : ""}]"
      if {![dict exists $measured "block $mode" $figure]} {
        lappend failures [list -inf "$label has no path in the block"]
        continue
      }
      set block [dict get $measured "block $mode" $figure]
      if {$kind in {clock_max clock_min}} {
        # Read the insertion straight from the view, since a model's clock tree arcs do not time paths
        set type [expr {$kind eq "clock_max" ? "max_clock_tree_path" : "min_clock_tree_path"}]
        set table [expr {$edge eq "rise" ? "cell_rise" : "cell_fall"}]
        set pattern [string map [list TYPE $type TABLE $table] {timing_type\s*:\s*TYPE;(?:(?!timing\s*\().)*?TABLE\s*\([^)]*\)\s*\{\s*values\("([-0-9.eE+]+)"\)}]
        if {![regexp $pattern $text -> model]} {
          lappend failures [list -inf "$label has no scalar value in the view"]
          continue
        }
      } elseif {![dict exists $measured "model $mode $view" $figure]} {
        lappend failures [list -inf "$label has no path through the model"]
        continue
      } else {
        set model [dict get $measured "model $mode $view" $figure]
      }
      set difference [expr {$model - $block}]
      set allowed [expr {max($absolute_tolerance, $relative_tolerance * abs($block))}]
      set margin [expr {$allowed - abs($difference)}]
      set worst_margin [expr {min($worst_margin, $margin)}]
      incr compared
      incr compared_shift [expr {$mode eq "shift"}]
      lappend rows [list $margin $label $mode $block $model $difference $allowed]
      if {$margin < 0} {
        lappend failures [list $margin [format "%s: model %.3f ns against STA %.3f ns, off by %.3f ns (allowed %.3f)" \
          $label $model $block $difference $allowed]]
      }
    }
  }

  # Fail on an arc that the block times in a compared mode and the view lacks
  dict for {pin modes} $pin_modes {
    foreach mode $modes {
      dict for {figure value} [dict get $measured "block $mode"] {
        lassign $figure kind figure_pin edge
        if {$figure_pin ne $pin || $kind eq [expr {$view eq "late" ? "delay_min" : "delay_max"}]} continue
        set arc [list [expr {$kind in {delay_max delay_min} ? "delay" : $kind}] $pin $edge]
        if {![dict exists $arcs $view $arc]} {
          lappend failures [list -inf "$view [join $arc { }] is timed in the block ($mode mode) but has no arc in $liberty"]
        }
      }
    }
  }
  dict set summary $view [list $compared $compared_shift $worst_margin]
}

# Report
puts [format "models: %-46s %5s %9s %9s %9s %9s" "closest arcs" mode sta_ns model_ns diff_ns allowed]
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {[info exists ::env(CHECK_VERBOSE)] ? "end" : 19}]] {
  lassign $row margin label mode block model difference allowed
  puts [format "models: %-46s %5s %9.3f %9.3f %9.3f %9.3f" $label $mode $block $model $difference $allowed]
}
foreach view {late early} {
  lassign [dict get $summary $view] compared compared_shift worst_margin
  say [format "%s view: %d arc edge comparisons at the %s corner (%d of them in the shift mode), closest margin %.3f ns" \
    $view $compared $corner $compared_shift $worst_margin]
}
say [format "took %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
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
