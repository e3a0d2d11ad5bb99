# Scripted ECO round on the routed database

source flow/backend.tcl

# Choose the round, its input database and SPEFs, and its output
# The first round reads the routed database and the second reads the first round's.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_stage 8_${eco_round}_eco
begin_stage $eco_stage
set final_db [expr {$eco_round == 1 ? "$build_dir/7_final.odb" : "$build_dir/8_[expr {$eco_round - 1}]_eco.odb"}]
set final_spef [file rootname $final_db]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : $eco_stage}]

read_views
read_db $final_db
set ::clock_tree_built 1
read_constraints $func_sdc
set_wire_parasitics
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
note "Database: $final_db"

# Read each corner's SPEF
# New and changed nets carry no wire load until the final extraction. An estimate on top of
# the SPEFs is not possible, because insert_buffer then stops with EST-0104.
foreach corner {slow fast typ} {
  read_spef -corner $corner ${final_spef}_$corner.spef
}
note "Parasitics: ${final_spef}_slow.spef, ${final_spef}_fast.spef, ${final_spef}_typ.spef"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_outputs [get_ports {sample_out_* config_out_* report_out_*}]
set macro_cells {}
foreach name $macro_names {
  lappend macro_cells {*}[get_cells -quiet -filter "ref_name == $name" *]
}

# Find the worst slack of some paths
proc worst_path_slack {side scene args} {
  set worst inf
  foreach path_end [find_timing_paths {*}$args -path_delay $side -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Count electrical violations
proc count_electrical {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set counts {slew 0 capacitance 0 fanout 0}
  set kind {}
  foreach line [split [read_text $report] \n] {
    regexp {^max (slew|capacitance|fanout)} $line -> kind
    if {[string match *(VIOLATED)* $line]} {
      dict incr counts $kind
    }
  }
  return $counts
}

# Read the pin limits of the slow corner's Liberty
# A cell or bus without its own limit takes the library default.
proc read_limits {paths} {
  set limits {}
  foreach path $paths {
    set defaults {capacitance inf slew inf}
    set cell {}
    set pin {}
    foreach line [split [read_text $path] \n] {
      if {[regexp {^\s*default_max_(capacitance|transition)\s*:\s*"?([0-9.]+)} $line -> kind value]} {
        dict set defaults [expr {$kind eq "transition" ? "slew" : $kind}] $value
      } elseif {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
        dict set limits $cell {} $defaults
        set pin {}
      } elseif {[regexp {^\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
      } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*max_(capacitance|transition)\s*:\s*"?([0-9.]+)} $line -> kind value]} {
        dict set limits $cell $pin [expr {$kind eq "transition" ? "slew" : $kind}] $value
      }
    }
  }
  return $limits
}

proc pin_limit {kind name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
  if {$slash < 0 || $inst eq "NULL"} {
    return inf
  }
  set cell [[$inst getMaster] getName]
  set term [string range $name [expr {$slash + 1}] end]
  regsub {\[\d+\]$} $term {} pin
  if {![dict exists $::pin_limits $cell]} {
    utl::error FLW 53 "no Liberty limits for $cell"
  }
  if {[dict exists $::pin_limits $cell $pin $kind]} {
    set limit [dict get $::pin_limits $cell $pin $kind]
  } else {
    set limit [dict get $::pin_limits $cell {} $kind]
  }
  # The SDC's transition limits bind where they are tighter: the clock network's on its nets
  if {$kind eq "slew"} {
    set limit [expr {min($limit, $::sdc_slew_limits(data))}]
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $::clock_nets [[$iterm getNet] getName]]} {
      set limit [expr {min($limit, $::sdc_slew_limits(clock))}]
    }
  }
  return $limit
}

# Read the SDC's transition limits, on data and on the clock network
proc read_sdc_slew_limits {path} {
  array set found {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
      set found(data) $value
    } elseif {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[get_clocks clk\]} $line -> value]} {
      set found(clock) $value
    }
  }
  if {![info exists found(data)] || ![info exists found(clock)]} {
    utl::error FLW 54 "$path sets no data and clock transition limit"
  }
  return [array get found]
}

# List capacitance and slew violators, and pins within the margin of their limit
# Routing the changed nets again moves their load by a few percent, so pins just under a limit
# are repaired too. The design-wide limits below the smallest pin limits make the timer list
# every candidate, and each is then held to its own Liberty limit less the margin.
proc electrical_violators {report} {
  set margin $::electrical_margin
  set_max_capacitance [expr {(1.0 - $margin) * $::smallest_limits(capacitance)}] [current_design]
  set_max_transition [expr {(1.0 - $margin) * min($::smallest_limits(slew), $::sdc_slew_limits(data))}] [current_design]
  set_max_transition -clock_path [expr {(1.0 - $margin) * $::sdc_slew_limits(clock)}] [get_clocks clk]
  report_check_types -max_slew -max_capacitance -violators > $report
  set_max_capacitance 1000 [current_design]
  set_max_transition $::sdc_slew_limits(data) [current_design]
  set_max_transition -clock_path $::sdc_slew_limits(clock) [get_clocks clk]
  set ::clock_nets {}
  foreach net [clock_network_nets] {
    dict set ::clock_nets [$net getName] 1
  }
  set found {}
  set kind {}
  foreach line [split [read_text $report] \n] {
    regexp {^max (slew|capacitance)} $line -> kind
    if {[regexp {^(\S+)\s+\S+\s+(\S+)\s.*\(VIOLATED\)} $line -> name value]} {
      if {$value > (1.0 - $margin) * [pin_limit $kind $name]} {
        lappend found $kind $name
      }
    }
  }
  return $found
}

# Look up a database pin
proc db_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    utl::error FLW 50 "pin $name matches [llength $pins] pins"
  }
  return [sta::sta_to_db_pin $pins]
}

# Find a net's driver
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 51 "net [$net getName] has no driver"
}

# Find the next drive strength
proc next_size {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> base size]} {
    return {}
  }
  foreach larger {2 4 8 16} {
    if {$larger <= $size || "$base$larger" in $::dont_use_cells} continue
    if {[[ord::get_db] findMaster $base$larger] ne "NULL"} {
      return $base$larger
    }
  }
  return {}
}

# Average the late clock arrivals
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Gather the judged figures
proc eco_figures {electrical_report} {
  set figures {}
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      dict set figures "$check WNS, $corner" [sta::worst_slack -$side -scene $corner]
      dict set figures "$check TNS, $corner" [sta::total_negative_slack -$side -scene $corner]
    }
  }
  dict set figures "chain output hold, fast" [worst_path_slack min fast -to $::chain_outputs]
  dict set figures "SRAM read setup, slow" [worst_path_slack max slow -from $::macro_cells]
  dict set figures "SRAM input hold, fast" [worst_path_slack min fast -to $::macro_cells]
  dict set figures "SRAM input hold, slow" [worst_path_slack min slow -to $::macro_cells]
  dict for {kind count} [count_electrical $electrical_report] {
    dict set figures "max $kind violations" $count
  }
  set registers {}
  set srams {}
  foreach sink [clock_sink_arrivals] {
    lassign $sink name kind late early
    if {$kind eq "sram"} {
      lappend srams $late
    } else {
      lappend registers $late
    }
  }
  set sinks [concat $registers $srams]
  set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set sram_mean [expr {[tcl::mathop::+ {*}$srams] / [llength $srams]}]
  dict set figures "clock insertion, slow" [tcl::mathfunc::max {*}$sinks]
  dict set figures "clock skew, slow" [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}]
  dict set figures "register clock mean, slow" $register_mean
  dict set figures "SRAM clock pins, earliest" [tcl::mathfunc::min {*}$srams]
  dict set figures "SRAM clock pins, latest" [tcl::mathfunc::max {*}$srams]
  dict set figures "SRAM lead on register mean" [expr {$register_mean - $sram_mean}]
  return $figures
}

# Sort the changed cells
# An added cell is keyed by its name with every number replaced by N.
proc changed_cells {} {
  set added {}
  set resized {}
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $::fill_cells} continue
    if {![dict exists $::before_cells $name]} {
      dict lappend added [regsub -all {\d+} $name N] $master
      continue
    }
    lassign [dict get $::before_cells $name] old_master old_location
    if {$old_master ne $master} {
      lappend resized $inst
    } elseif {$old_location ne [$inst getLocation]} {
      lappend moved $inst
    }
  }
  set removed 0
  dict for {name values} $::before_cells {
    if {[lindex $values 0] ni $::fill_cells && [$::block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  return [list added $added resized $resized moved $moved removed $removed]
}

# Measure the routed length of the spine nets, in um
proc spine_lengths {} {
  report_wire_length -net $::spine_names -detailed_route -file $::report_dir/${::eco_stage}_spine_lengths.txt
  set lengths {}
  foreach line [split [read_text $::report_dir/${::eco_stage}_spine_lengths.txt] \n] {
    if {[regexp {^drt: (\S+) (\S+)} $line -> name length]} {
      dict set lengths $name $length
    }
  }
  return $lengths
}

# Route in detail, and reroute every spine net that lost wire
# Where detailed_route reworked one end of a net with the clock_spine rule, it dropped the
# long Metal4 segment behind it and left the net open without a violation. Such a net
# comes out 20 um or more shorter than in the input, so its wires are destroyed and routed
# again. Reworked ends alone change a spine net by a few um.
proc route_in_detail {} {
  set drc $::report_dir/${::eco_stage}_route_drc.rpt
  for {set round 0} {$round < 3} {incr round} {
    detailed_route -output_drc $drc -drc_report_iter_step 5 -verbose 1
    set violations [count_route_violations $drc]
    note "Router violations: $violations"
    set cut {}
    dict for {name length} [spine_lengths] {
      set before [dict get $::spine_before $name]
      if {$length < $before - 20.0} {
        lappend cut $name
        note [format "Spine net %s cut from %.1f to %.1f um, routed again" $name $before $length]
        odb::dbWire_destroy [[$::block findNet $name] getWire]
      }
    }
    if {![llength $cut]} {
      return $violations
    }
  }
  utl::error FLW 52 "detailed_route still cuts the spine nets [join $cut {, }]"
}

# Read the electrical limits and their margin
set electrical_margin 0.1
set limit_files [list $slow_lib]
foreach name $macro_names {
  lappend limit_files $sram_dir/lib/${name}_slow_1p08V_125C.lib
}
set pin_limits [read_limits $limit_files]
array set smallest_limits {capacitance inf slew inf}
dict for {cell pins} $pin_limits {
  dict for {pin entry} $pins {
    dict for {kind value} $entry {
      set smallest_limits($kind) [expr {min($smallest_limits($kind), $value)}]
    }
  }
}
note [format "Electrical margin %.0f%%, smallest limits %.3f pF and %.3f ns" [expr {100 * $electrical_margin}] \
  $smallest_limits(capacitance) $smallest_limits(slew)]
array set sdc_slew_limits [read_sdc_slew_limits $func_sdc]
note [format "SDC transition limits %.3f ns on data and %.3f ns on the clock network" \
  $sdc_slew_limits(data) $sdc_slew_limits(clock)]

# Time the input database
note "Before the ECO, extracted:"
report_corner_slack
report_clock_insertion
set before [eco_figures $report_dir/${eco_stage}_electrical_before.txt]

# Record the spine lengths
set spine_names [lmap net [$block getNets] {expr {[$net getNonDefaultRule] ne "NULL" ? [$net getName] : [continue]}}]
set spine_before [spine_lengths]
note "Spine nets: [dict size $spine_before], [format %.0f [tcl::mathop::+ {*}[dict values $spine_before]]] um"

# Record cells and net pins
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]]
}

# Take the non-default rule off the routed spine nets
# The incremental detailed routes of the ECO and of the repair stage left spine nets open
# where they reworked a wire of the clock_spine rule. Without the rule the routed double-width
# wires stay as they are, and only a reworked end is drawn at the default width.
foreach name $spine_names {
  [$block findNet $name] setNonDefaultRule NULL
}
note "Non-default rule taken off [llength $spine_names] routed spine nets"

# Start the incremental route
remove_fillers
set_route_adjustments
global_route -start_incremental

# Delay the short chain outputs
# The margin covers the on-chip variation between two abutted instances' clock trees, which
# the port budgets leave out. The flat timing of an abutted pair missed hold by 0.064 ns more
# than the block's own output check on route-1, and by 0.258 ns more on trial-1, whose
# buffer-only tree clocks the chains' input registers later than their output registers.
set output_margin 0.3
set output_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set output_delays 0
foreach port $chain_outputs {
  set slack [worst_path_slack min fast -to $port]
  if {$slack >= $output_margin} continue
  set driver {}
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![[$driver getMaster] isCoreAutoPlaceable] || [$driver findITerm A] eq "NULL"} {
    utl::error FLW 48 "[get_full_name $port] has no output buffer to delay"
  }
  lassign [$driver getLocation] x y
  set cell [get_full_name [insert_buffer -buffer_cell [lindex $output_delay_cells 0] \
    -load_pins [get_pins [$driver getName]/A] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_output_delay -net_name eco_output_delay_out]]
  foreach master $output_delay_cells {
    replace_cell $cell $master
    if {[worst_path_slack min fast -to $port] >= $output_margin} break
  }
  note [format "Output %s: hold %.3f ns at fast, %.3f ns after %s before %s" [get_full_name $port] $slack \
    [worst_path_slack min fast -to $port] $master [$driver getName]]
  incr output_delays
}
note "Chain outputs delayed: $output_delays"

# Bring in the latest registers' clock leaves, then set the SRAM taps against their mean
source flow/late_leaves.tcl

# Delay the SRAM clock taps
# A tap more than 50 ps early gets a cell in front, and the candidate nearest the target
# stays. The smallest candidate adds about 90 ps, so a tap closer than that is kept. No delay
# gate is used, so the tree holds clock buffers alone.
set sram_lead 0.3
set sram_tolerance 0.05
set sram_tap_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set register_pins {}
foreach sink [clock_sink_arrivals] {
  if {[lindex $sink 1] eq "register"} {
    lappend register_pins [get_pins [lindex $sink 0]]
  }
}
set sram_target [expr {[mean_arrival $register_pins] - $sram_lead}]
note [format "SRAM clock target %.3f ns at slow, %.1f ns ahead of the register mean" $sram_target $sram_lead]
foreach tap [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match clock_tap_sram_* [$inst getName]] ? [$inst getName] : [continue]}
}]] {
  set inst [$block findInst $tap]
  set pins [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
  }]
  set start [mean_arrival $pins]
  if {$start > $sram_target - $sram_tolerance} {
    note [format "SRAM %s: %d pins at %.3f ns, kept" $tap [llength $pins] $start]
    continue
  }
  lassign [$inst getLocation] x y
  set cell [get_full_name [insert_buffer -buffer_cell [lindex $sram_tap_cells 0] -load_pins [get_pins $tap/A] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_delay_${tap}_eco -net_name clock_delay_${tap}_eco_out]]
  set best {}
  set best_error inf
  foreach master $sram_tap_cells {
    replace_cell $cell $master
    set error [expr {abs([mean_arrival $pins] - $sram_target)}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  replace_cell $cell $best
  note [format "SRAM %s: %d pins from %.3f to %.3f ns with %s" $tap [llength $pins] $start [mean_arrival $pins] $best]
}

# Repair electrical violations
repair_design -cap_margin 5 -slew_margin 5

# Upsize the remaining drivers
# Without an estimate, repair_design sees no wire on the extracted nets and leaves most long
# nets over the limit. An SRAM output gets a buffer beside its pin instead.
set buffered_outputs {}
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach {kind name} [electrical_violators $report_dir/${eco_stage}_electrical_repair.txt] {
    set iterm [db_pin $name]
    if {$kind eq "capacitance" || [$iterm isOutputSignal]} {
      dict set drivers [$iterm getInst] $iterm
    } else {
      set driver [net_driver [$iterm getNet]]
      dict set drivers [$driver getInst] $driver
    }
  }
  if {![dict size $drivers]} break
  set upsized 0
  set buffered 0
  dict for {inst iterm} $drivers {
    if {[[$inst getMaster] isBlock]} {
      # Buffer an SRAM output only once, because its old net keeps the extracted wire load
      if {[dict exists $buffered_outputs $iterm]} continue
      dict set buffered_outputs $iterm 1
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_sram_buffer -net_name eco_sram_buffer_out
      incr buffered
      continue
    }
    set larger [next_size [[$inst getMaster] getName]]
    if {$larger eq ""} {
      note "No larger cell for [$inst getName] ([[$inst getMaster] getName])"
      continue
    }
    replace_cell [$inst getName] $larger
    incr upsized
  }
  note "Electrical round $round: [dict size $drivers] drivers, $upsized upsized, $buffered SRAM outputs buffered"
  if {!$upsized && !$buffered} break
}

# Repair setup, then hold
# The hold pass leaves scan_en free, so that shift paths keep their hold.
repair_timing -setup -setup_margin 0.05
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin 0.05
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# Legalize the changed cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_cells $name]} continue
  if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
note "Cells locked for legalization: [llength $locked]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the touched wires
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]]
  if {![dict exists $before_pins [$net getName]] || [dict get $before_pins [$net getName]] ne $pins} {
    dict set touched [$net getName] $net
  }
}
set changes [changed_cells]
set changed_cells [concat [dict get $changes resized] [dict get $changes moved]]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
note "Nets touched: [dict size $touched], wires destroyed: $destroyed"

# Route the touched nets
route_globally -end_incremental -congestion_report_file $report_dir/${eco_stage}_congestion.rpt -verbose
global_connect
set violations [route_in_detail]

# Repair antennas
set antennas [check_antennas -report_file $report_dir/${eco_stage}_antennas.txt]
note "Antenna violations: $antennas nets"
for {set round 0} {$antennas && $round < 3} {incr round} {
  repair_antennas $antenna_cell -iterations 1 -ratio_margin 20
  global_connect
  set violations [route_in_detail]
  set antennas [check_antennas -report_file $report_dir/${eco_stage}_antennas.txt]
  note "Antenna violations after repair $round: $antennas nets"
}
if {$violations} {
  utl::error FLW 45 "$violations router violations are left, see $report_dir/${eco_stage}_route_drc.rpt"
}
foreach {name length} [spine_lengths] {
  note [format "Spine net %-24s %8.1f um, %8.1f um before" $name $length [dict get $spine_before $name]]
}
if {$antennas} {
  utl::error FLW 49 "$antennas nets break the antenna rule after three repairs, see $report_dir/${eco_stage}_antennas.txt"
}

# Fill and check supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macro_placement
check_supplies

# Write the database, DEF and netlist
# These go out before extraction, which drops the router's patches.
write_db $build_dir/$eco_output.odb
write_def $build_dir/$eco_output.def
write_verilog -remove_cells $fill_cells $build_dir/$eco_output.v
note "Written: $build_dir/$eco_output.odb, $eco_output.def, $eco_output.v"

# Extract and time the result
extract_corner_spefs $build_dir/$eco_output
note "After the ECO, extracted:"
report_corner_slack
report_clock_insertion
report_hold_buffers
report_setup_timing
set after [eco_figures $report_dir/${eco_stage}_electrical_after.txt]

# Tabulate the figures and cells
note [format "%-30s %10s %10s" "Figure (ns, or pins)" before after]
dict for {name value} $before {
  set value_after [dict get $after $name]
  if {[string match max* $name]} {
    note [format "%-30s %10d %10d" $name $value $value_after]
  } else {
    note [format "%-30s %10.3f %10.3f" $name $value $value_after]
  }
}
set changes [changed_cells]
note [format "%-30s %10s  %s" "Cells added, by name" count cells]
dict for {kind masters} [dict get $changes added] {
  set names [lsort -unique [lmap master $masters {string map {sg13g2_ ""} $master}]]
  note [format "%-30s %10d  %s" $kind [llength $masters] [join $names ", "]]
}
note [format "Cells resized: %d, moved: %d, removed: %d" [llength [dict get $changes resized]] \
  [llength [dict get $changes moved]] [dict get $changes removed]]

# Draw the routed layout
save_stage_image $report_dir/$eco_stage.png

# Stream the GDS
set gds_files [list $cell_dir/gds/sg13g2_stdcell.gds]
foreach name $macro_names {
  lappend gds_files $sram_dir/gds/$name.gds
}
if {[catch {exec $::env(PYTHON_EXE) flow/stream_gds.py $build_dir/$eco_output.def $build_dir/$eco_output.gds --top $top \
  --map $kit_dir/libs.tech/klayout/tech/sg13g2.map --lef $tech_lef $cell_lef {*}$macro_lefs --gds {*}$gds_files 2>@1} message]} {
  utl::error FLW 47 "the GDS was not written: $message"
}
note [lindex [split [string trim $message] \n] end]

end_stage
