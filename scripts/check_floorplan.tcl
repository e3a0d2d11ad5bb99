#!/bin/sh
# Floorplan and scan check \
CHECK_ARGUMENTS="$*" openroad -no_init -no_splash -exit "$0"; status=$?; [ $status -eq 0 ] || [ $status -eq 2 ] || echo "FLOORPLAN FAIL: openroad stopped with status $status"; exit $status

# Targets of the plan
set target_utilization 0.56
set utilization_tolerance 0.01
set target_aspect 1.3
set aspect_tolerance 0.05
set macro_orientations {R0 MX}
set halo 40.0
set chain_layer Metal3
set target_chains 8
set reset_pin_register u_reset.reset_pin_reg
set top_signal_layer Metal5

set failures {}

proc say {text} {
  puts "floorplan: $text"
}

proc fail {text} {
  lappend ::failures $text
  puts "floorplan: FAIL $text"
}

proc finish {} {
  if {[llength $::failures]} {
    set more [expr {[llength $::failures] > 1 ? " (and [expr {[llength $::failures] - 1}] more)" : ""}]
    puts "FLOORPLAN FAIL: [lindex $::failures 0]$more"
    exit 2
  }
  puts "FLOORPLAN PASS"
  exit 0
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Read the arguments
set started [clock milliseconds]
set root [file dirname [file dirname [file normalize [info script]]]]
set arguments [expr {[info exists ::env(CHECK_ARGUMENTS)] ? $::env(CHECK_ARGUMENTS) : ""}]
if {[llength $arguments] < 1 || [llength $arguments] > 2} {
  puts "usage: scripts/check_floorplan.tcl DB \[SYNTH_STAT\]"
  puts "FLOORPLAN FAIL: expected a database and an optional synthesis statistics report"
  exit 2
}
set db_path [file normalize [lindex $arguments 0]]
cd $root
if {[catch {package require json} message]} {
  fail "Tcl json package: $message"
  finish
}
set design [json::json2dict [read_text design.json]]
set top [dict get $design top]
set stat_path [expr {[llength $arguments] > 1 ? [lindex $arguments 1] : "build/$top/reports/1_synth_stat.txt"}]

if {![file exists $db_path]} {
  fail "database $db_path not found"
  finish
}
say "reading $db_path"
read_db $db_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [box_of [$block getCoreArea]]
set die [box_of [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
lassign $die die_x0 die_y0 die_x1 die_y1
set core_width [microns [expr {$core_x1 - $core_x0}]]
set core_height [microns [expr {$core_y1 - $core_y0}]]
say [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height \
  [microns [expr {$die_x1 - $die_x0}]] [microns [expr {$die_y1 - $die_y0}]]]

# Sort the instances into macros and cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
say "[llength $macros] macros and [llength $cells] standard cells"

# Check the flow settings
say "flow settings from flow/setup.tcl and flow/scan.tcl"
set setup_text [read_text flow/setup.tcl]
set scan_text [read_text flow/scan.tcl]
set settings {}
foreach {name text} [list utilization $setup_text aspect_ratio $setup_text macro_halo $setup_text \
                          signal_layers $setup_text clock_layers $setup_text scan_chains $scan_text] {
  if {![regexp -line "^\\s*set\\s+$name\\s+(\\S+)\\s*$" $text -> value]} {
    fail "the flow sets no $name"
    continue
  }
  dict set settings $name $value
}
if {[dict exists $settings utilization] && abs([dict get $settings utilization] - $target_utilization) > 1e-9} {
  fail "the flow's utilization is [dict get $settings utilization], the plan's is $target_utilization"
}
if {[dict exists $settings aspect_ratio] && abs([dict get $settings aspect_ratio] - $target_aspect) > 1e-9} {
  fail "the flow's aspect ratio is [dict get $settings aspect_ratio], the plan's is $target_aspect"
}
if {[dict exists $settings macro_halo] && [dict get $settings macro_halo] < $halo} {
  fail "the flow's macro halo is [dict get $settings macro_halo] um, under the plan's $halo um"
}
if {[dict exists $settings scan_chains] && [dict get $settings scan_chains] != $target_chains} {
  fail "the flow stitches [dict get $settings scan_chains] scan chains, the plan has $target_chains"
}
foreach name {signal_layers clock_layers} {
  if {![dict exists $settings $name]} continue
  set top_layer [lindex [split [dict get $settings $name] -] end]
  if {$top_layer ne $top_signal_layer} {
    fail "the flow's $name end on $top_layer, not $top_signal_layer"
  }
}
say "flow: [join [lmap {name value} $settings {string cat $name " " $value}] {, }]"

# Measure the starting utilization
# The synthesis report leaves the SRAMs out of its chip area because their Liberty has no area,
# so that figure is the standard-cell area alone. Refuse a report that counts them.
say "synthesized cell area from $stat_path (Yosys chip area)"
if {![file exists $stat_path]} {
  fail "synthesis statistics $stat_path not found"
} else {
  set stat [read_text $stat_path]
  set macro_masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
  set counted {}
  foreach name $macro_masters {
    if {![regexp "Area for cell type \\\\?$name is unknown" $stat]} {
      lappend counted $name
    }
  }
  if {![regexp "Chip area for module '\\\\?$top': (\[0-9.eE+]+)" $stat -> synth_area]} {
    fail "$stat_path has no chip area for $top"
  } elseif {[llength $counted]} {
    fail "$stat_path may count the macros [join $counted {, }] in its chip area"
  } else {
    set macro_area 0.0
    foreach inst $macros {
      set master [$inst getMaster]
      set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core_area [expr {$core_width * $core_height}]
    set utilization [expr {($synth_area + $macro_area) / $core_area}]
    say [format "utilization (%.0f + %.0f) / %.0f um2 = %.2f%% (target %.0f%% within %.0f point)" \
      $synth_area $macro_area $core_area [expr {100 * $utilization}] [expr {100 * $target_utilization}] \
      [expr {100 * $utilization_tolerance}]]
    if {abs($utilization - $target_utilization) > $utilization_tolerance} {
      fail [format "starting utilization %.2f%% is not within 1 point of %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $target_utilization}]]
    }
  }
}

# Check the core aspect
set aspect [expr {$core_height / $core_width}]
say [format "core aspect %.4f (target %.2f within %.2f)" $aspect $target_aspect $aspect_tolerance]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  fail [format "core aspect %.3f is not within %.2f of %.2f" $aspect $aspect_tolerance $target_aspect]
}

# Check macro orientation, containment and overlap
set halo_dbu [expr {round($halo * $dbu)}]
set keepouts {}
set checked {}
foreach inst $macros {
  set name [$inst getName]
  set box [box_of [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {![$inst isPlaced]} {
    fail "$name is not placed"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    fail "$name is turned to [$inst getOrient], only R0 (N) and MX (FS) keep the cells' poly direction"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail "$name lies outside the core"
  }
  foreach other $checked {
    if {[overlaps $box [box_of [$other getBBox]]]} {
      fail "$name overlaps [$other getName]"
    }
  }
  lappend checked $inst

  # Find the pin edge from the placed signal pins
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
    set gaps [dict create south [expr {$py0 - $y0}] north [expr {$y1 - $py1}] west [expr {$px0 - $x0}] east [expr {$x1 - $px1}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    dict incr sides $nearest
  }
  if {![dict size $sides]} {
    fail "$name has no signal pins to find its pin edge from"
    continue
  }
  foreach side [dict keys $sides] {
    switch $side {
      south {set zone [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] [expr {$x1 + $halo_dbu}] [expr {$y0 + $halo_dbu}]]}
      north {set zone [list [expr {$x0 - $halo_dbu}] [expr {$y1 - $halo_dbu}] [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]}
      west  {set zone [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] [expr {$x0 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]}
      east  {set zone [list [expr {$x1 - $halo_dbu}] [expr {$y0 - $halo_dbu}] [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]}
    }
    lappend keepouts $name $side $zone
  }
  say [format "macro %-44s %-2s at (%.2f, %.2f), pins on the %s edge" $name [$inst getOrient] \
    [microns $x0] [microns $y0] [join [dict keys $sides] " and "]]
}

# Keep cells out of the pin-edge halos
set intruders {}
foreach cell $cells {
  set box [box_of [$cell getBBox]]
  foreach {name side zone} $keepouts {
    if {[overlaps $box $zone]} {
      dict lappend intruders "$name $side" [$cell getName]
    }
  }
}
dict for {edge names} $intruders {
  fail "[llength $names] cells lie within $halo um of the $edge pin edge, such as [lrange $names 0 2]"
}
say "halo: [expr {[llength $keepouts] / 3}] pin edges checked against [llength $cells] cells"

# Find the macro rows of the plan
# The accumulators stand in two columns of three rows. C1 lies between the north and middle
# rows, the centre channel between the columns, and the snapshot gap between the snapshot memories.
set accumulators {}
set snapshots {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set entry [list $x0 $y0 $x1 $y1]
  if {[string match u_accumulator.* [$inst getName]]} {
    lappend accumulators $entry
  } elseif {[string match u_snapshot.* [$inst getName]]} {
    lappend snapshots $entry
  }
}
set mouths {}
if {[llength $accumulators] != 6 || [llength $snapshots] != 2} {
  fail "expected 6 accumulator and 2 snapshot macros, found [llength $accumulators] and [llength $snapshots]"
} else {
  set rows {}
  foreach box [lsort -integer -index 0 $accumulators] {
    dict lappend rows [lindex $box 1] $box
  }
  set rows [lsort -integer -decreasing -stride 2 -index 0 $rows]
  set snapshots [lsort -integer -index 0 $snapshots]
  if {[dict size $rows] != 3 || [lsort -unique [lmap {y row} $rows {llength $row}]] ne 2} {
    fail "the accumulators do not stand in three rows of two"
  } else {
    lassign [dict values $rows] north middle south
    lassign [lindex $north 0] nw_x0 nw_y0 nw_x1 nw_y1
    lassign [lindex $north 1] ne_x0 ne_y0 ne_x1 ne_y1
    lassign [lindex $middle 0] mw_x0 mw_y0 mw_x1 mw_y1
    lassign [lindex $middle 1] me_x0 me_y0 me_x1 me_y1
    lassign [lindex $south 0] sw_x0 sw_y0 sw_x1 sw_y1
    lassign [lindex $south 1] se_x0 se_y0 se_x1 se_y1
    lassign [lindex $snapshots 0] pw_x0 pw_y0 pw_x1 pw_y1
    lassign [lindex $snapshots 1] pe_x0 pe_y0 pe_x1 pe_y1

    # Mouth segments between the halos: name, x0 y0 x1 y1
    lappend mouths "C1 west" [list $nw_x1 [expr {$mw_y1 + $halo_dbu}] $nw_x1 [expr {$nw_y0 - $halo_dbu}]]
    lappend mouths "C1 east" [list $ne_x0 [expr {$me_y1 + $halo_dbu}] $ne_x0 [expr {$ne_y0 - $halo_dbu}]]
    lappend mouths "centre channel" [list [expr {$sw_x1 + $halo_dbu}] $sw_y0 [expr {$se_x0 - $halo_dbu}] $sw_y0]
    lappend mouths "snapshot gap" [list [expr {$pw_x1 + $halo_dbu}] $pw_y1 [expr {$pe_x0 - $halo_dbu}] $pw_y1]
  }
}

# Check a soft blockage over every channel mouth
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_of [$blockage getBBox]]
  }
}
say "[llength $soft] soft blockages"
foreach {name segment} $mouths {
  lassign $segment sx0 sy0 sx1 sy1
  set covered 0
  foreach box $soft {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $sx0 && $sx1 <= $bx1 && $by0 <= $sy0 && $sy1 <= $by1 && $bx0 < $bx1 && $by0 < $by1} {
      set covered 1
    }
  }
  set where [format "(%.2f, %.2f) to (%.2f, %.2f)" [microns $sx0] [microns $sy0] [microns $sx1] [microns $sy1]]
  if {$covered} {
    say "mouth $name $where is under a soft blockage"
  } else {
    fail "no soft blockage covers the $name mouth $where"
  }
}

# Check the pin sides
proc pin_shape {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] {*}[box_of $box]]
}

set chain_inputs {}
set south_ports {}
set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(sample|config|report)_in_} $name]} {
    lappend chain_inputs $name
  } elseif {[regexp {^(sample|config|report)_out_} $name]} {
    continue
  } elseif {[regexp {^(clk|rst_n|instance_id.*|scan_.*)$} $name]} {
    lappend south_ports $name
  } else {
    lappend others $name
  }
}
if {[llength $others]} {
  fail "ports outside the plan's pin groups: [lrange $others 0 4]"
}

set mirrored 0
foreach west [lsort -dictionary $chain_inputs] {
  set east [string map {_in_ _out_} $west]
  set east_term [$block findBTerm $east]
  if {$east_term eq "NULL"} {
    fail "$west has no east counterpart $east"
    continue
  }
  set west_shape [pin_shape [$block findBTerm $west]]
  set east_shape [pin_shape $east_term]
  if {![llength $west_shape] || ![llength $east_shape]} {
    fail "$west or $east is not one placed pin shape"
    continue
  }
  lassign $west_shape west_layer wx0 wy0 wx1 wy1
  lassign $east_shape east_layer ex0 ey0 ex1 ey1
  if {$wx0 != $die_x0} {
    fail "$west is not on the west edge"
  }
  if {$ex1 != $die_x1} {
    fail "$east is not on the east edge"
  }
  if {$west_layer ne $chain_layer || $east_layer ne $chain_layer} {
    fail "$west is on $west_layer and $east on $east_layer, not both on $chain_layer"
  }
  if {$wy0 != $ey0 || $wy1 != $ey1} {
    fail [format "%s at y = %.3f um and %s at y = %.3f um are not mirrored" $west [microns $wy0] $east [microns $ey0]]
    continue
  }
  incr mirrored
}
set chain_outputs [llength [lmap bterm [$block getBTerms] {expr {[regexp {^(sample|config|report)_out_} [$bterm getName]] ? 1 : [continue]}}]]
if {$chain_outputs != [llength $chain_inputs]} {
  fail "[llength $chain_inputs] chain inputs against $chain_outputs chain outputs"
}
say "pins: $mirrored of [llength $chain_inputs] chain pin pairs mirrored on $chain_layer"

set south_count 0
foreach name $south_ports {
  set shape [pin_shape [$block findBTerm $name]]
  if {![llength $shape] || [lindex $shape 2] != $die_y0} {
    fail "$name is not on the south edge"
    continue
  }
  incr south_count
}
say "pins: $south_count of [llength $south_ports] clock, reset, strap and scan pins on the south edge"

# Classify masters for tracing: buffers and inverters have one signal input and one output
proc pass_through {master} {
  if {[dict exists $::pass_cache $master]} {
    return [dict get $::pass_cache $master]
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {incr inputs 2}
    }
  }
  set kind none
  if {![$master isBlock] && $inputs == 1 && $outputs == 1 && [$master findMTerm SCD] eq "NULL"} {
    set kind [expr {[string match *inv* [$master getName]] ? "inverter" : "buffer"}]
  }
  dict set ::pass_cache $master $kind
  return $kind
}
set pass_cache {}

# Follow a net through buffers to its scan successors: {flop inverted} or {port inverted}
proc successors {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inverted]
        continue
      }
      set kind [pass_through $master]
      if {$kind eq "none"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
        }
      }
    }
  }
  return $found
}

# Trace the scan chains
set scan_flops {}
foreach cell $cells {
  if {[[$cell getMaster] findMTerm SCD] ne "NULL"} {
    dict set scan_flops $cell 0
  }
}
say "scan: [dict size $scan_flops] scan flops"
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out_name "scan_out\[$chain\]"
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [$block findBTerm $scan_out_name] eq "NULL"} {
    fail "scan_in\[$chain\] or $scan_out_name is missing or unconnected"
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set inversions 0
  set ending ""
  while {1} {
    set next [successors $net]
    if {[llength $next] != 1} {
      set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$chain\]"}]
      set ending [expr {[llength $next] ? "forks into [llength $next] branches $where" : "stops $where"}]
      break
    }
    lassign [lindex $next 0] kind object inverted
    set inversions [expr {$inversions + $inverted}]
    if {$kind eq "port"} {
      if {$object ne $scan_out_name} {
        set ending "ends on $object"
      }
      break
    }
    if {![dict exists $scan_flops $object]} {
      set ending "reaches [$object getName], which is no scan flop"
      break
    }
    if {[dict get $scan_flops $object]} {
      set ending "reaches [$object getName] a second time"
      break
    }
    dict set scan_flops $object [expr {$chain + 1}]
    lappend flops $object
    set output [$object findITerm Q]
    if {[$output getNet] eq "NULL"} {
      set ending "stops at the open Q of [$object getName]"
      break
    }
    set net [$output getNet]
  }
  if {$ending ne ""} {
    fail "chain $chain $ending"
    continue
  }
  if {$inversions % 2} {
    fail "chain $chain inverts its data"
  }
  if {![llength $flops]} {
    fail "chain $chain holds no flop"
    continue
  }
  set first [[lindex $flops 0] getName]
  set last [[lindex $flops end] getName]
  foreach {end name} [list starts $first ends $last] {
    if {$name eq $reset_pin_register} {
      fail "chain $chain $end on the reset pin register $name"
    }
  }
  dict set lengths $chain [llength $flops]
  say "scan: chain $chain has [llength $flops] flops, $first to $last"
}

set unchained [dict keys [dict filter $scan_flops value 0]]
if {[llength $unchained]} {
  fail "[llength $unchained] scan flops are on no chain, such as [lmap inst [lrange $unchained 0 2] {$inst getName}]"
}
if {[dict size $lengths]} {
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set longest [tcl::mathfunc::max {*}[dict values $lengths]]
  say "scan: chain lengths $shortest to $longest"
  if {$longest - $shortest > 1} {
    fail "chain lengths differ by [expr {$longest - $shortest}] flops, more than one"
  }
}

# Check that scan_en reaches every scan enable
set enables {}
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  fail "scan_en is missing or unconnected"
} else {
  set queue [list [$enable_port getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        dict set enables $inst 1
      } elseif {[pass_through [$inst getMaster]] eq "buffer"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set missing {}
  set gates 0
  foreach cell $cells {
    if {[[$cell getMaster] findMTerm SCE] eq "NULL"} continue
    if {[[$cell getMaster] findMTerm SCD] eq "NULL"} {
      incr gates
    }
    if {![dict exists $enables $cell]} {
      lappend missing [$cell getName]
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] scan enables are not driven by scan_en, such as [lrange $missing 0 2]"
  }
  say "scan: scan_en reaches [dict size $enables] scan enables, $gates of them on clock gates"
}

# Check the routing layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set db_top [$block getMaxRoutingLayer]
set db_top_name [expr {$db_top > 0 ? [[$tech findRoutingLayer $db_top] getName] : "unset"}]
say "routing: the database's top routing layer is $db_top_name"
if {$db_top != $top_level} {
  fail "the database's top routing layer is $db_top_name, not $top_signal_layer"
}

proc above_top {layer} {
  return [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $::top_level}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[above_top [$box getTechLayer]]} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

set routed 0
set high {}
# One decoder serves every net, because deleting a decoder by hand crashes OpenROAD
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" && [$box isVia]} {
        set layer [[$box getTechVia] getTopLayer]
      }
      if {[above_top $layer]} {
        dict set high [$net getName] [$layer getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer NULL
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    }
    if {[above_top $layer]} {
      dict set high [$net getName] [$layer getName]
    }
  }
}
if {$routed} {
  say "routing: $routed routed signal nets checked"
} else {
  say "routing: no signal net is routed yet, so only pins and the layer setting were checked"
}
if {[dict size $high]} {
  set examples [lmap {net layer} [lrange $high 0 5] {string cat $net " on " $layer}]
  fail "[dict size $high] signal nets use layers above $top_signal_layer, such as [join $examples {, }]"
}

say [format "took %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
finish
