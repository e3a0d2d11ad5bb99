# Chip-level antenna check on the block's abstract

# Run from the project root:
#   openroad -no_init -exit runs/antenna_top.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "antenna_top: ERROR $text"
  exit 1
}

proc table_value {value format} {
  if {$value eq ""} {
    return "n/a"
  }
  return [format $format $value]
}

set abstract [setting ANTENNA_ABSTRACT views/gilia_acq.lef]
set pin_name [setting ANTENNA_PIN {sample_in_data[0]}]
set layer_name [setting ANTENNA_LAYER Metal3]
set lengths [setting ANTENNA_LENGTHS {27.3 82.0 109.1 109.3 200.0}]
set work_dir [setting ANTENNA_WORK_DIR build/antenna_top]
file mkdir $work_dir
set_thread_count 2

# Read the kit and the abstract
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
read_lef $abstract
puts "antenna_top: abstract $abstract, pin $pin_name, wire on $layer_name"

# Take the pin's stated figures from the abstract's text
# The figures are read from the file, not from the database, so that the script shows what
# the abstract states and the checker alone decides what it makes of them.
set handle [open $abstract]
set text [read $handle]
close $handle
set start [string first "  PIN $pin_name\n" $text]
set end [string first "  END $pin_name\n" $text $start]
if {$start < 0 || $end < 0} {
  fail "pin $pin_name not found in $abstract"
}
set pin_text [string range $text $start $end]
set gate_area ""
set block_metal 0.0
set block_metal_layer 0.0
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
foreach line [split $pin_text \n] {
  if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
    set gate_area [expr {($gate_area eq "" ? 0.0 : $gate_area) + $area}]
  } elseif {[regexp {ANTENNAPARTIALMETALAREA\s+([0-9.]+)\s+LAYER\s+(\S+)} $line -> area layer]} {
    puts "antenna_top: stated partial metal area $area um2 on $layer"
    if {[lsearch $layer_order $layer] <= [lsearch $layer_order $layer_name]} {
      set block_metal [expr {$block_metal + $area}]
    }
    if {$layer eq $layer_name} {
      set block_metal_layer $area
    }
  } elseif {[regexp {ANTENNADIFFAREA\s+([0-9.]+)} $line -> area]} {
    puts "antenna_top: stated diffusion area $area um2"
  }
}
if {$gate_area eq ""} {
  puts "antenna_top: no ANTENNAGATEAREA stated for $pin_name"
} else {
  puts "antenna_top: stated gate area $gate_area um2"
}

# Create the top block
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster gilia_acq]
if {$master eq "NULL"} {
  fail "no gilia_acq macro in $abstract"
}
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip antenna_top]
set dbu [$block getDbUnitsPerMicron]
$block setDefUnits $dbu
set margin [expr {round(([tcl::mathfunc::max {*}$lengths] + 20.0) * $dbu)}]
$block setDieArea [odb::Rect x 0 0 \
  [expr {2 * $margin + [$master getWidth]}] [expr {2 * $margin + [$master getHeight]}]]

# Place the block
set inst [odb::dbInst_create $block $master u_acq]
$inst setOrient R0
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
puts "antenna_top: u_acq placed FIRM at ($margin, $margin) dbu in a die of\
  [expr {(2 * $margin + [$master getWidth]) / double($dbu)}] x\
  [expr {(2 * $margin + [$master getHeight]) / double($dbu)}] um"

# Find the pin's shape on the wire layer and the edge it sits on
set layer [$tech findLayer $layer_name]
if {$layer eq "NULL"} {
  fail "no layer $layer_name in the technology LEF"
}
set mterm [$master findMTerm $pin_name]
set pin_box {}
foreach mpin [$mterm getMPins] {
  foreach box [$mpin getGeometry] {
    if {[$box getTechLayer] eq $layer} {
      set pin_box [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}
if {$pin_box eq {}} {
  fail "pin $pin_name has no shape on $layer_name"
}
lassign $pin_box pin_x0 pin_y0 pin_x1 pin_y1
set inst_box [$inst getBBox]
if {$pin_x0 == [$inst_box xMin]} {
  set edge west
} elseif {$pin_x1 == [$inst_box xMax]} {
  set edge east
} elseif {$pin_y0 == [$inst_box yMin]} {
  set edge south
} elseif {$pin_y1 == [$inst_box yMax]} {
  set edge north
} else {
  fail "pin $pin_name does not touch the block's edge"
}
set width [$layer getWidth]
set width_um [expr {$width / double($dbu)}]
puts "antenna_top: pin shape ($pin_x0 $pin_y0) ($pin_x1 $pin_y1) dbu on the $edge edge,\
  wire width $width_um um"

# Join the pin to a top-level port
# The wire's far end is a port with no cell behind it, so the block pin's gate is the only
# gate on the net and no diffusion is joined at any layer.
set net [odb::dbNet_create $block antenna_net]
[$inst findITerm $pin_name] connect $net
set port [odb::dbBTerm_create $net far_end]
$port setIoType INPUT

# Draw a wire of each length and check it
set results {}
set center_x [expr {($pin_x0 + $pin_x1) / 2}]
set center_y [expr {($pin_y0 + $pin_y1) / 2}]
foreach length $lengths {
  set length_dbu [expr {round($length * $dbu)}]
  switch $edge {
    west  {set near [list $pin_x0 $center_y]; set far [list [expr {$pin_x0 - $length_dbu}] $center_y]}
    east  {set near [list $pin_x1 $center_y]; set far [list [expr {$pin_x1 + $length_dbu}] $center_y]}
    south {set near [list $center_x $pin_y0]; set far [list $center_x [expr {$pin_y0 - $length_dbu}]]}
    north {set near [list $center_x $pin_y1]; set far [list $center_x [expr {$pin_y1 + $length_dbu}]]}
  }

  # Replace the wire and the port's pin
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach bpin [$port getBPins] {
    odb::dbBPin_destroy $bpin
  }

  # Draw the wire with no end extension
  # The wire stops at the pin's edge, because the checker leaves out wire that lies over the
  # block pin's shape, and the ends carry no extension, so its area is exactly length x width.
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint {*}$far 0
  $encoder addPoint {*}$near 0
  $encoder end
  set half [expr {$width / 2}]
  lassign $far far_x far_y
  set bpin [odb::dbBPin_create $port]
  odb::dbBox_create $bpin $layer [expr {$far_x - $half}] [expr {$far_y - $half}] \
    [expr {$far_x + $half}] [expr {$far_y + $half}]
  $bpin setPlacementStatus FIRM

  # Read the wire back from the DEF
  set tag [string map {. p} $length]
  set def_file $work_dir/antenna_top_$tag.def
  write_def $def_file
  set handle [open $def_file]
  set def_text [read $handle]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units]} {
    fail "no UNITS line in $def_file"
  }
  set number {(-?\d+)}
  set ext {\s+(\d+)}
  if {![regexp "ROUTED $layer_name \\( $number $number$ext \\) \\( (\\S+) (\\S+)$ext \\)" \
         $def_text -> x0 y0 ext0 x1 y1 ext1]} {
    fail "no routed wire of antenna_net on $layer_name in $def_file"
  }
  if {$ext0 != 0 || $ext1 != 0} {
    fail "wire in $def_file has end extensions $ext0 and $ext1"
  }
  if {$x1 eq "*"} {set x1 $x0}
  if {$y1 eq "*"} {set y1 $y0}
  set drawn [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($def_units)}]
  set wire_area [expr {$drawn * $width_um}]
  puts "antenna_top: length $length um: wire ($x0 $y0) to ($x1 $y1) in $def_file,\
    [format %.4f $wire_area] um2"

  # Run the checker
  set report_file $work_dir/antennas_$tag.rpt
  file delete $report_file
  check_antennas -verbose -net antenna_net -report_file $report_file
  set count [ant::antenna_violation_count]

  # Parse the checker's report
  set par ""
  set car ""
  set required ""
  set violated 0
  set current_layer ""
  set last ""
  set handle [open $report_file]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Net: antenna_net$} $line] || [regexp {^Pin: } $line]} {
      continue
    }
    if {[regexp {^Layer: (\S+)$} $line -> current_layer]} {
      continue
    }
    if {[regexp {^(Partial|Cumulative) area ratio:\s+([0-9.]+)$} $line -> kind value]} {
      set last [list $kind $value]
      continue
    }
    if {![regexp {^Required ratio:\s+([0-9.]+) \(([A-Za-z ]+)\)( \(VIOLATED\))?$} $line \
           -> limit rule flag]} {
      close $handle
      fail "unparsed line in $report_file: $line"
    }
    if {$current_layer ne $layer_name} {
      if {$flag ne ""} {
        puts "antenna_top: violation on $current_layer ($rule)"
        set violated 1
      }
      continue
    }
    switch $rule {
      "Gate area" {set par [lindex $last 1]}
      "Cumulative area" {set car [lindex $last 1]; set required $limit}
    }
    if {$flag ne ""} {
      set violated 1
    }
  }
  close $handle
  if {$violated != ($count > 0)} {
    fail "report $report_file and the checker's count ($count) disagree"
  }
  if {$gate_area ne "" && ($par eq "" || $car eq "")} {
    fail "no $layer_name ratios in $report_file although the pin states a gate area"
  }

  # Work out the ratio by hand
  if {$gate_area eq ""} {
    set expected ""
    set with_block ""
  } else {
    set expected [expr {$wire_area / $gate_area}]
    set with_block [expr {($wire_area + $block_metal) / $gate_area}]
  }
  lappend results [list $length $wire_area $par $car $required $expected $with_block $violated]
  puts "antenna_top: length $length um: PAR [table_value $par %s], CAR [table_value $car %s],\
    [expr {$violated ? "VIOLATED" : "no violation"}]"
}

# Report the lengths
puts ""
puts "antenna_top: $pin_name on $layer_name, gate area [table_value $gate_area %.4f] um2,\
  block metal up to $layer_name [format %.4f $block_metal] um2 (on $layer_name [format %.4f $block_metal_layer])"
puts [format "%-10s %-12s %-10s %-10s %-10s %-12s %-16s %s" \
  "Length_um" "Wire_um2" "PAR" "CAR" "Limit" "Wire/gate" "Wire+block/gate" "Checker"]
set agree 0
set limit ""
foreach row $results {
  lassign $row length wire_area par car required expected with_block violated
  if {$required ne ""} {
    set limit $required
  }
  if {$violated} {
    set verdict VIOLATED
  } elseif {$car eq ""} {
    set verdict "no ratio"
  } else {
    set verdict pass
  }
  puts [format "%-10s %-12s %-10s %-10s %-10s %-12s %-16s %s" $length [format %.4f $wire_area] \
    [table_value $par %s] [table_value $car %s] [table_value $required %s] [table_value $expected %.2f] [table_value $with_block %.2f] \
    $verdict]
  if {$expected ne "" && $car ne "" && abs($car - $expected) <= 0.006} {
    incr agree
  }
}

# Work out where the limit is crossed
if {$gate_area eq ""} {
  puts "antenna_top: the pin states no gate area"
} else {
  puts "antenna_top: reported CAR equals wire area / stated gate area on $agree of [llength $results] lengths"
}
if {$gate_area ne "" && $limit ne ""} {
  set crossing [expr {$limit * $gate_area / $width_um}]
  set crossing_block [expr {($limit * $gate_area - $block_metal) / $width_um}]
  puts "antenna_top: limit $limit crossed at [format %.2f $crossing] um of wire by the checker's figures"
  if {$crossing_block > 0} {
    puts "antenna_top: limit $limit crossed at [format %.2f $crossing_block] um with the block's own metal counted"
  } else {
    puts "antenna_top: limit $limit exceeded by the block's own metal alone"
  }
} else {
  puts "antenna_top: no crossing length, since the checker reported no ratio"
}
