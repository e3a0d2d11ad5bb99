#!/bin/sh
# Abstract against the final database \
CHECK_ARGUMENTS="$*" openroad -no_init -no_splash -exit "$0"; status=$?; [ $status -eq 0 ] || [ $status -eq 2 ] || echo "LEF FAIL: openroad stopped with status $status"; exit $status

# Targets of the plan and the power grid
set chain_layer Metal3
set supply_layer TopMetal1
set strap_width 3.0
set strap_pitch 75.6
set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

set failures {}

proc say {text} {
  puts "lef: $text"
}

proc fail {text} {
  lappend ::failures $text
  puts "lef: FAIL $text"
}

proc finish {} {
  if {[llength $::failures]} {
    set more [expr {[llength $::failures] > 1 ? " (and [expr {[llength $::failures] - 1}] more)" : ""}]
    puts "LEF FAIL: [lindex $::failures 0]$more"
    exit 2
  }
  puts "LEF PASS"
  exit 0
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc shape_text {shape} {
  lassign $shape layer x0 y0 x1 y1
  return "$layer ([microns $x0], [microns $y0]) to ([microns $x1], [microns $y1])"
}

# Layer and box of every shape of a list of boxes, sorted
proc shapes_of {boxes} {
  set shapes [lmap box $boxes {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  return [lsort $shapes]
}

# Whether the union of boxes covers a box, by slabs across x
proc covers {boxes box} {
  lassign $box x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach piece $boxes {
    lassign $piece px0 py0 px1 py1
    if {$px0 > $x0 && $px0 < $x1} {lappend edges $px0}
    if {$px1 > $x0 && $px1 < $x1} {lappend edges $px1}
  }
  set edges [lsort -integer -unique $edges]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach piece $boxes {
      lassign $piece px0 py0 px1 py1
      if {$px0 <= $left && $right <= $px1} {
        lappend spans [list $py0 $py1]
      }
    }
    set reached $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $reached} break
      set reached [expr {max($reached, $high)}]
    }
    if {$reached < $y1} {
      return [list $left $reached]
    }
  }
  return {}
}

# Read the arguments
set started [clock milliseconds]
set arguments [expr {[info exists ::env(CHECK_ARGUMENTS)] ? $::env(CHECK_ARGUMENTS) : ""}]
if {[llength $arguments] != 2} {
  puts "usage: scripts/check_lef.tcl ABSTRACT.lef FINAL_DB"
  puts "LEF FAIL: expected an abstract and the database that it was written from"
  exit 2
}
lassign [lmap path $arguments {file normalize $path}] lef_path db_path
foreach path [list $lef_path $db_path] {
  if {![file exists $path]} {
    fail "$path not found"
    finish
  }
}

say "reading $db_path"
read_db $db_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top [$block getName]
set die [$block getDieArea]

# Read the abstract with OpenROAD's reader, refusing any message it gives
say "reading $lef_path"
utl::teeStringBegin
set failed [catch {read_lef $lef_path} message]
set log [utl::teeStringEnd]
if {$failed} {
  fail "the LEF reader stopped: $message"
  finish
}
set complaints [regexp -all -inline -line {^.*\[(WARNING|ERROR) [A-Z]+-\d+\].*$} $log]
if {[llength $complaints]} {
  fail "the LEF reader complains: [lindex $complaints 0]"
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  fail "$lef_path has no macro $top"
  finish
}

# Check the class, size and origin
lassign [$master getOrigin] origin_x origin_y
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
say "macro $top, class [$master getType], [microns [$master getWidth]] x [microns [$master getHeight]] um, die [microns $width] x [microns $height] um"
if {[$master getType] ne "BLOCK"} {
  fail "$top is of class [$master getType], not BLOCK"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail "the abstract is [microns [$master getWidth]] x [microns [$master getHeight]] um, the die [microns $width] x [microns $height] um"
}
if {$origin_x != -[$die xMin] || $origin_y != -[$die yMin]} {
  fail "the abstract's origin ([microns $origin_x], [microns $origin_y]) does not put the die's corner at zero"
}

# Check pin names, directions, use and shapes
set lef_pins {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [shapes_of $boxes]]
}
set db_pins {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  dict set db_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [shapes_of $boxes]]
}
set missing [lmap name [dict keys $db_pins] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $lef_pins] {expr {[dict exists $db_pins $name] ? [continue] : $name}}]
if {[llength $missing]} {
  fail "[llength $missing] ports of the database have no pin, such as [lrange [lsort -dictionary $missing] 0 2]"
}
if {[llength $extra]} {
  fail "[llength $extra] pins are no port of the database, such as [lrange [lsort -dictionary $extra] 0 2]"
}
set equal 0
foreach name [lsort -dictionary [dict keys $db_pins]] {
  if {![dict exists $lef_pins $name]} continue
  lassign [dict get $db_pins $name] db_direction db_use db_shapes
  lassign [dict get $lef_pins $name] lef_direction lef_use lef_shapes
  if {$lef_direction ne $db_direction} {
    fail "$name is $lef_direction in the abstract and $db_direction in the database"
    continue
  }
  # The clock port is a clock pin in the abstract alone, which check_lef_pins.py checks
  if {$lef_use ne $db_use && !($lef_use eq "CLOCK" && $db_use eq "SIGNAL")} {
    fail "$name is used as $lef_use in the abstract and as $db_use in the database"
    continue
  }
  if {$lef_shapes ne $db_shapes} {
    set lef_only [lmap shape $lef_shapes {expr {$shape in $db_shapes ? [continue] : [shape_text $shape]}}]
    set db_only [lmap shape $db_shapes {expr {$shape in $lef_shapes ? [continue] : [shape_text $shape]}}]
    fail "$name differs from the database: the abstract has [join [lrange $lef_only 0 1] {, }], the database [join [lrange $db_only 0 1] {, }]"
    continue
  }
  incr equal
}
say "pins: $equal of [dict size $db_pins] equal to the database in direction, use, layer and place"

# Check the mirrored chain pins in the abstract alone
# The pairing is the floorplan check's: a west input *_in_* and its east output *_out_*.
proc one_shape {name} {
  set shapes [lindex [dict get $::lef_pins $name] 2]
  return [expr {[llength $shapes] == 1 ? [lindex $shapes 0] : {}}]
}
set chain_inputs [lmap name [dict keys $lef_pins] {expr {[regexp {^(sample|config|report)_in_} $name] ? $name : [continue]}}]
set chain_outputs [lmap name [dict keys $lef_pins] {expr {[regexp {^(sample|config|report)_out_} $name] ? $name : [continue]}}]
if {![llength $chain_inputs]} {
  fail "the abstract has no chain pins"
}
if {[llength $chain_inputs] != [llength $chain_outputs]} {
  fail "[llength $chain_inputs] chain inputs against [llength $chain_outputs] chain outputs"
}
set mirrored 0
foreach west [lsort -dictionary $chain_inputs] {
  set east [string map {_in_ _out_} $west]
  if {![dict exists $lef_pins $east]} {
    fail "$west has no east counterpart $east"
    continue
  }
  set west_shape [one_shape $west]
  set east_shape [one_shape $east]
  if {![llength $west_shape] || ![llength $east_shape]} {
    fail "$west or $east is not one pin shape"
    continue
  }
  lassign $west_shape west_layer wx0 wy0 wx1 wy1
  lassign $east_shape east_layer ex0 ey0 ex1 ey1
  if {$wx0 != 0 || $ex1 != [$master getWidth]} {
    fail "$west is not on the west edge or $east not on the east edge"
    continue
  }
  if {$west_layer ne $chain_layer || $east_layer ne $chain_layer} {
    fail "$west is on $west_layer and $east on $east_layer, not both on $chain_layer"
    continue
  }
  if {$wy0 != $ey0 || $wy1 != $ey1 || $wx1 - $wx0 != $ex1 - $ex0} {
    fail "$west at [shape_text $west_shape] and $east at [shape_text $east_shape] are not mirrored"
    continue
  }
  incr mirrored
}
say "pins: $mirrored of [llength $chain_inputs] chain pin pairs mirrored on $chain_layer"

# Check the supply pins on the TopMetal1 straps
set strap_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
        dict lappend strap_boxes [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set straps {}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $lef_pins $name]} {
    fail "the abstract has no supply pin $name"
    continue
  }
  lassign [dict get $lef_pins $name] direction lef_use shapes
  if {$lef_use ne $use} {
    fail "$name is used as $lef_use, not $use"
  }
  set net_straps [expr {[dict exists $strap_boxes $name] ? [dict get $strap_boxes $name] : {}}]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne $supply_layer} {
      fail "$name has a shape on $layer, not on $supply_layer"
      continue
    }
    set on_strap 0
    foreach strap $net_straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 <= $x0 && $sy0 <= $y0 && $x1 <= $sx1 && $y1 <= $sy1} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      fail "$name has [shape_text $shape], which lies on no $supply_layer strap of $name"
    }
    if {$y0 == 0 && $y1 == [$master getHeight]} {
      lappend straps [list $x0 $name [expr {$x1 - $x0}]]
    }
  }
}
set straps [lsort -integer -index 0 $straps]
set pitch [expr {round($strap_pitch * $dbu)}]
set previous {}
foreach strap $straps {
  lassign $strap x name strap_dbu
  if {$strap_dbu != round($strap_width * $dbu)} {
    fail "the $name strap at x = [microns $x] um is [microns $strap_dbu] um wide, not $strap_width um"
  }
  if {[dict exists $previous $name] && $x - [dict get $previous $name] != $pitch} {
    fail "the $name straps at x = [microns [dict get $previous $name]] and [microns $x] um are not $strap_pitch um apart"
  }
  dict set previous $name $x
}
foreach first [lrange $straps 0 end-1] second [lrange $straps 1 end] {
  if {[lindex $first 1] eq [lindex $second 1]} {
    fail "the [lindex $first 1] straps at x = [microns [lindex $first 0]] and [microns [lindex $second 0]] um have no [expr {[lindex $first 1] eq "VDD" ? "VSS" : "VDD"}] strap between them"
  }
}
say "supply: [llength $straps] full-height straps on $supply_layer, VDD and VSS alternating at $strap_pitch um each"
if {![llength $straps]} {
  fail "no supply pin spans the block's height on $supply_layer"
}

# Check the obstructions: the die less the pins on every blocked layer, and nothing above
set top_level [[$tech findLayer $supply_layer] getRoutingLevel]
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pin_boxes {}
dict for {name pin} $lef_pins {
  foreach shape [lindex $pin 2] {
    dict lappend pin_boxes [lindex $shape 0] [lrange $shape 1 4]
  }
}
set chip_layers {}
foreach layer [lsort -unique [concat [dict keys $obstructions] [dict keys $pin_boxes]]] {
  set tech_layer [$tech findLayer $layer]
  if {[$tech_layer getType] eq "CUT"} {
    set tech_layer [$tech_layer getLowerLayer]
  }
  if {[$tech_layer getRoutingLevel] >= $top_level && $layer ne $supply_layer} {
    lappend chip_layers $layer
  }
}
foreach layer $blocked_layers {
  set blocked [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set pins [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}]
  set overlaps 0
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < 0 || $by0 < 0 || $bx1 > $width || $by1 > $height} {
      fail "an obstruction on $layer reaches outside the die"
    }
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$bx0 < $px1 && $px0 < $bx1 && $by0 < $py1 && $py0 < $by1} {
        incr overlaps
      }
    }
  }
  if {$overlaps} {
    fail "pin shapes on $layer lie under obstructions ($overlaps overlaps)"
  }
  set gap [covers [concat $blocked $pins] [list 0 0 $width $height]]
  if {[llength $gap]} {
    fail "$layer is open at ([microns [lindex $gap 0]], [microns [lindex $gap 1]]), outside every pin and obstruction"
  }
  say "obstructions: [llength $blocked] on $layer, [llength $pins] pin shapes left free"
}

# Search the text for the chip's layers too, in case the reader passed over a shape
set handle [open $lef_path]
set text [read $handle]
close $handle
if {![llength $chip_layers] && [regexp -line {^.*\m(TopMetal2|TopVia2)\M.*$} $text line]} {
  lappend chip_layers "'[string trim $line]'"
}
if {[llength $chip_layers]} {
  fail "the abstract has shapes on layers left to the chip: [join $chip_layers {, }]"
} else {
  say "top: nothing on TopVia2 or TopMetal2"
}

say [format "took %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
finish
