# Flow setup

package require json

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Design and build folders
set design [json::json2dict [read_text design.json]]
set top [dict get $design top]
set build_dir build/$top
set report_dir $build_dir/reports
file mkdir $report_dir

# Kit views
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
set cell_dir $kit_dir/libs.ref/sg13g2_stdcell
set sram_dir $kit_dir/libs.ref/sg13g2_sram
set tech_lef $cell_dir/lef/sg13g2_tech.lef
set cell_lef $cell_dir/lef/sg13g2_stdcell.lef
set macro_names [dict get $design macros]
set macro_lefs {}
foreach name $macro_names {
  lappend macro_lefs $sram_dir/lef/$name.lef
}

# Corners: name, cell Liberty suffix, SRAM Liberty suffix
# The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
set corners {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
  typ  typ_1p20V_25C   typ_1p20V_25C
}
set slow_lib $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Cells kept out of mapping and repair, as the kit lists them
set dont_use_cells [string trim [read_text $kit_dir/libs.tech/librelane/sg13g2_stdcell/synth_exclude.cells]]

set thread_count 6
set site CoreSite
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Modes
set func_sdc constraints/${top}_func.sdc
set shift_sdc constraints/${top}_shift.sdc

# Floorplan targets
# The core stays at the outline of release 1.0, which the chip's floorplan abuts four times.
# The utilization then follows the cell area instead of setting the core.
set utilization 0.56
set aspect_ratio 1.3
set core_size {1896.00 2464.56}
set macro_halo 40.0

# Routing layers
# Metal1 carries pins and rails only, TopMetal1 the supply straps.
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Start a stage, with its own report
proc begin_stage {name} {
  set ::stage $name
  set ::stage_start [clock seconds]
  set ::stage_report $::report_dir/$name.txt
  close [open $::stage_report w]
  note "Stage $name of $::top"
}

# Print a line and keep it in the stage report
proc note {text} {
  puts $text
  if {![info exists ::stage_report]} return
  set handle [open $::stage_report a]
  puts $handle $text
  close $handle
}

# Close a stage and record its run time
proc end_stage {} {
  set seconds [expr {[clock seconds] - $::stage_start}]
  note [format "Stage %s took %d min %02d s" $::stage [expr {$seconds / 60}] [expr {$seconds % 60}]]
  set times {}
  set path $::report_dir/run_times.txt
  if {[file exists $path]} {
    set times [read_text $path]
  }
  dict set times $::stage $seconds
  set handle [open $path w]
  dict for {stage time} $times {
    puts $handle [format "%-18s %6d" $stage $time]
  }
  close $handle
}

# Load LEFs and Liberty at every corner
proc read_views {} {
  global tech_lef cell_lef macro_lefs corners cell_dir sram_dir macro_names thread_count
  set_thread_count $thread_count
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  set names {}
  foreach {corner cell_suffix sram_suffix} $corners {
    lappend names $corner
  }
  define_corners {*}$names
  foreach {corner cell_suffix sram_suffix} $corners {
    read_liberty -corner $corner $cell_dir/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach name $macro_names {
      read_liberty -corner $corner $sram_dir/lib/${name}_$sram_suffix.lib
    }
  }
}

# Set wire RC, per um, from the fit in the kit's LibreLane setup
proc set_wire_parasitics {} {
  global signal_layers clock_layers
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-3
  }
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_layer_rc -via TopVia2 -resistance 0.22E-3
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Sorted names of STA objects, with bus bits in index order
proc sorted_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return [lsort -dictionary $names]
}

# Read an SDC and stop on any object that it names but does not find
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "$sdc: $message"
  }
  set unmatched [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*(not found|matched no|no .* matched).*$} $log]
  if {[llength $unmatched]} {
    utl::error FLW 2 "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
  note "Constraints: $sdc"
}

# Write a layout picture with KLayout from a DEF
# The offscreen GUI of OpenROAD fails to write images here (GUI-0078).
proc save_stage_image {png} {
  global tech_lef cell_lef macro_lefs
  set def [file rootname $png].def
  write_def $def
  if {[catch {exec $::env(PYTHON_EXE) flow/layout_image.py $def $png $tech_lef $cell_lef {*}$macro_lefs 2>@1} message]} {
    utl::error FLW 3 "layout picture $png was not written: $message"
  }
  file delete $def
  note "Picture: $png"
}

# Stop on a macro that is unplaced, turned, off the grid, outside the core or on another macro
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $faults]} {
    utl::error FLW 5 "illegal macro placement:\n[join $faults \n]"
  }
  note "Macros: [llength $macros] placed legally"
}

# Stop on a supply pin that is off its net, or on a supply net that the grid leaves open
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 7 "[llength $open] supply pins are not on a supply net, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  note "Supplies: every supply pin is on its net, and both nets are connected"
}

# Stop on any unconstrained endpoint, unclocked register or other gap in the constraints
proc check_constrained {report} {
  check_setup -verbose > $report

  # Pass over the spare gates' enables, which the SDC opens against their ties on purpose
  set lines [split [string trim [read_text $report]] \n]
  set spare_pattern {STA-1521\] propagated logic value 0 differs from constraint value of 1 on pin spare_[0-9]+_gate/GATE\.$}
  set spare_enables [llength [lsearch -all -regexp $lines $spare_pattern]]
  set text [join [lsearch -all -inline -not -regexp $lines $spare_pattern] \n]
  if {$spare_enables} {
    note "Constraints: $spare_enables spare gate enables held open against their ties"
  }
  if {$text ne ""} {
    utl::error FLW 8 "the constraints leave gaps, see $report:\n[join [lrange [split $text \n] 0 19] \n]"
  }
  note "Constraints: every endpoint is constrained"
}

# Report setup timing at the slow corner: summary, worst paths and path classes
# A class joins the units, ports or SRAMs at the two ends of a path.
proc report_setup_timing {} {
  global report_dir macro_names stage
  report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/${stage}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt

  # Sum the slack of every endpoint, and group them by class
  set ends [find_timing_paths -scenes slow -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set worst inf
  set total 0.0
  set failing 0
  set classes {}
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    set worst [expr {min($worst, $slack)}]
    set points [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
    set sides {}
    foreach point $points {
      if {[$point is_top_level_port]} {
        lappend sides port
        continue
      }
      set cell [lindex [split [get_full_name $point] /] 0]
      set unit [expr {[string first . $cell] < 0 ? "top" : [lindex [split $cell .] 0]}]
      if {[get_property [get_cells -of_objects $point] ref_name] in $macro_names} {
        append unit " SRAM"
      }
      lappend sides $unit
    }
    set class [join $sides " -> "]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 $slack 0 [get_full_name [lindex $points 0]] [get_full_name [lindex $points 1]]]
    }
    lassign [dict get $classes $class] count class_worst class_failing start end
    dict set classes $class [list [incr count] $class_worst [expr {$class_failing + ($slack < 0)}] $start $end]
  }

  note [format "Setup at slow_1p08V_125C: WNS %.3f ns, TNS %.3f ns, %d of %d endpoints failing" \
    $worst $total $failing [llength $ends]]
  set lines [list [format "%-44s %9s %8s %9s  %s" class worst_ns failing endpoints "worst path"]]
  foreach {class values} [lsort -real -index {1 1} -stride 2 $classes] {
    lassign $values count class_worst class_failing start end
    lappend lines [format "%-44s %9.3f %8d %9d  %s -> %s" $class $class_worst $class_failing $count $start $end]
  }
  set handle [open $report_dir/${stage}_classes.txt w]
  puts $handle [join $lines \n]
  close $handle
  note "Path classes, worst first ($report_dir/${stage}_classes.txt):"
  note [join [lrange $lines 0 15] \n]
}
