# Spare cells

# Module mix: name, cell, inputs tied low
# Each module has its own ties, so that a fix cuts a branch of one module's tie net only.
set spare_cells {
  flop_0  sg13g2_sdfrbpq_1 {D}
  gate    sg13g2_slgcp_1   {GATE}
  hi      sg13g2_tiehi     {}
  lo_0    sg13g2_tielo     {}
  mux     sg13g2_mux2_1    {A0 A1 S}
  xor     sg13g2_xor2_1    {A B}
  lo_1    sg13g2_tielo     {}
  nand_0  sg13g2_nand2_1   {A B}
  nand_1  sg13g2_nand2_1   {A B}
  nor_0   sg13g2_nor2_1    {A B}
  nor_1   sg13g2_nor2_1    {A B}
  aoi     sg13g2_a21oi_1   {A1 A2 B1}
  oai     sg13g2_o21ai_1   {A1 A2 B1}
  inv_0   sg13g2_inv_1     {A}
  inv_1   sg13g2_inv_1     {A}
  inv_2   sg13g2_inv_4     {A}
  buf_0   sg13g2_buf_1     {A}
  buf_1   sg13g2_buf_4     {A}
  lo_2    sg13g2_tielo     {}
  lo_3    sg13g2_tielo     {}
}

# Rows of a module, from its bottom row up
set spare_rows {
  {flop_0 hi lo_0}
  {gate mux xor lo_1 lo_2}
  {nand_0 nand_1 nor_0 nor_1 aoi oai inv_0 inv_1 inv_2 buf_0 buf_1 lo_3}
}

# Units whose registers need a module close by
set spare_control_units {u_detector u_queue u_decoder u_sequencer}
set spare_control_reach 80.0
set spare_cell_reach 178.0
set spare_pitch 250.0

# Find a free place for a module near a point
# A place is three abutting rows that hold the module's width, clear of blockages and of
# other modules.
proc spare_site {x y width height} {
  set best {}
  set best_distance inf
  foreach row $::spare_row_list {
    lassign $row row_y x0 x1
    if {abs($row_y - $y) > $best_distance + $height || $x1 - $x0 < $width} continue
    set site_x [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
    set site_x [expr {$x0 + floor(($site_x - $x0) / $::spare_site_width) * $::spare_site_width}]
    set box [list $site_x $row_y [expr {$site_x + $width}] [expr {$row_y + $height}]]
    if {![spare_rows_hold $box] || [spare_box_taken $box]} continue
    set distance [expr {hypot($site_x + $width / 2 - $x, $row_y + $height / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $box
      set best_distance $distance
    }
  }
  return $best
}

# Check that the two rows above a module's bottom row hold its span
proc spare_rows_hold {box} {
  lassign $box x0 y0 x1
  foreach level {1 2} {
    set y [expr {round(($y0 + $level * $::spare_row_height) * $::spare_dbu)}]
    if {![dict exists $::spare_row_spans $y]} {
      return 0
    }
    set held 0
    foreach span [dict get $::spare_row_spans $y] {
      if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
        set held 1
      }
    }
    if {!$held} {
      return 0
    }
  }
  return 1
}

# Check a box against blockages and placed modules
proc spare_box_taken {box} {
  lassign $box x0 y0 x1 y1
  foreach taken $::spare_taken {
    lassign $taken tx0 ty0 tx1 ty1
    if {$x0 < $tx1 && $x1 > $tx0 && $y0 < $ty1 && $y1 > $ty0} {
      return 1
    }
  }
  return 0
}

# Find the nearest point on a row to a cell left off the rows
proc spare_nearest_row {x y} {
  set best [list $x $y]
  set best_distance inf
  foreach row $::spare_row_list {
    lassign $row row_y x0 x1
    set row_x [expr {min(max($x, $x0), $x1)}]
    set middle [expr {$row_y + $::spare_row_height / 2}]
    set distance [expr {hypot($row_x - $x, $middle - $y)}]
    if {$distance < $best_distance} {
      set best [list $row_x $middle]
      set best_distance $distance
    }
  }
  return $best
}

# List the points that no module reaches
proc spare_uncovered {points centres reach} {
  return [lmap point $points {
    lassign $point x y
    set inside 0
    foreach centre $centres {
      if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $reach} {
        set inside 1
        break
      }
    }
    expr {$inside ? [continue] : $point}
  }]
}

# Build one module at a free place near a point
proc add_spare_module {x y} {
  set block [ord::get_db_block]
  set dbu $::spare_dbu
  set index [format %02d $::spare_count]
  set prefix spare_$index
  set widths {}
  set masters {}
  foreach {name cell inputs} $::spare_cells {
    dict set masters $name $cell
    dict set widths $name [expr {[[[ord::get_db] findMaster $cell] getWidth] / double($dbu)}]
  }
  set width 0.0
  foreach row $::spare_rows {
    set width [expr {max($width, [tcl::mathop::+ {*}[lmap name $row {dict get $widths $name}]])}]
  }
  set height [expr {3 * $::spare_row_height}]
  set box [spare_site $x $y [expr {$width + 2 * $::spare_site_width}] $height]
  if {![llength $box]} {
    utl::error FLW 80 "no free place for spare module $index near ([format %.0f $x], [format %.0f $y]) um"
  }
  lappend ::spare_taken [list [expr {[lindex $box 0] - 4}] [lindex $box 1] [expr {[lindex $box 2] + 4}] [lindex $box 3]]
  lassign $box x0 y0

  # Place the cells row by row, with the row's orientation
  set insts {}
  foreach row $::spare_rows level {0 1 2} {
    set row_y [expr {$y0 + $level * $::spare_row_height}]
    set orient [dict get $::spare_row_orients [expr {round($row_y * $dbu)}]]
    set cell_x [expr {$x0 + $::spare_site_width}]
    foreach name $row {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $masters $name]] ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($row_y * $dbu)}]
      $inst setPlacementStatus FIRM
      dict set insts $name $inst
      set cell_x [expr {$cell_x + [dict get $widths $name]}]
    }
  }

  # Tie the inputs, seven loads a tie at most
  set high [odb::dbNet_create $block ${prefix}_high]
  [[dict get $insts hi] findITerm L_HI] connect $high
  set ties [lmap name {lo_0 lo_1 lo_2 lo_3} {dict get $insts $name}]
  set tie 0
  set loads 0
  set low {}
  foreach {name cell inputs} $::spare_cells {
    foreach input $inputs {
      if {$low eq "" || $loads == 7} {
        set low [odb::dbNet_create $block ${prefix}_low_$tie]
        [[lindex $ties $tie] findITerm L_LO] connect $low
        incr tie
        set loads 0
      }
      [[dict get $insts $name] findITerm $input] connect $low
      incr loads
    }
  }

  # Clock the flop from the module's own gate
  # The gate's enable is tied low and its test enable is scan_en, so the flop shifts with the
  # chains and takes no clock otherwise.
  set gate [dict get $insts gate]
  [$gate findITerm CLK] connect $::spare_clock_net
  [$gate findITerm SCE] connect $::spare_enable_net
  set gated [odb::dbNet_create $block ${prefix}_clock]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  set flop [dict get $insts flop_0]
  [$flop findITerm CLK] connect $gated
  [$flop findITerm RESET_B] connect $high

  # Reach the flop's scan pins through buffers of its own
  # Repair cannot move a pin of a dont_touch cell onto a new net (RSZ-3006), so every net at
  # the flop stays short and untouched, and the chain and scan_en reach it through ordinary
  # buffers beside the module. The buffers are not spares. Their nets are named apart from
  # them, since a Verilog module cannot hold a net and an instance of one name.
  set buffer_x [expr {$x0 + ($width + 2 * $::spare_site_width) / 2}]
  foreach {role pin} {data scd enable sce out q} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_${prefix}_$role]
    $buffer setLocation [expr {round($buffer_x * $dbu)}] [expr {round(($y0 + $height) * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_${prefix}_$pin]
    if {$role eq "out"} {
      [$flop findITerm Q] connect $net
      [$buffer findITerm A] connect $net
    } else {
      [$buffer findITerm X] connect $net
      [$flop findITerm [expr {$role eq "data" ? "SCD" : "SCE"}]] connect $net
    }
  }
  [[$block findInst scan_${prefix}_enable] findITerm A] connect $::spare_enable_net

  incr ::spare_count
  return [list [expr {($x0 + [lindex $box 2]) / 2}] [expr {($y0 + [lindex $box 3]) / 2}]]
}

# Add the spare modules after global placement
# Modules go first where the control units' registers are, then on a lattice over every
# standard-cell region, then wherever a placed cell is still out of reach.
proc add_spare_cells {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::spare_dbu $dbu
  set ::spare_count 0
  set ::spare_taken {}

  # Index the rows and the placement blockages
  set ::spare_row_spans {}
  set ::spare_row_orients {}
  set ::spare_row_list {}
  set row_bottoms {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set key [$box yMin]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set ::spare_row_height [expr {[$box dy] / double($dbu)}]
    set ::spare_site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
    dict set ::spare_row_orients $key [$row getOrient]
    dict lappend ::spare_row_spans $key [list $x0 $x1]
    lappend ::spare_row_list [list [expr {$key / double($dbu)}] $x0 $x1]
    lappend row_bottoms $key
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::spare_taken [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }

  # Find the clock, scan enable and cells
  set ::spare_clock_net [[$block findBTerm clk] getNet]
  set ::spare_enable_net [[$block findBTerm scan_en] getNet]
  set first_row [tcl::mathfunc::min {*}$row_bottoms]
  set row_step [expr {round($::spare_row_height * $dbu)}]
  set off_rows 0
  set cells {}
  set controls {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    # Take a buffer that the placer left over a macro to the row that legalization will find
    set row_key [expr {$first_row + int(floor(($y * $dbu - $first_row) / $row_step)) * $row_step}]
    set on_row 0
    if {[dict exists $::spare_row_spans $row_key]} {
      foreach span [dict get $::spare_row_spans $row_key] {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          set on_row 1
        }
      }
    }
    if {!$on_row} {
      lassign [spare_nearest_row $x $y] x y
      incr off_rows
    }
    lappend cells [list $x $y]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isSequential] && [lindex [split [$inst getName] .] 0] in $::spare_control_units} {
      lappend controls [list $x $y]
    }
  }
  set centres {}

  # Cover the control registers
  set open $controls
  while {[llength $open]} {
    set best {}
    set best_count 0
    foreach point $open {
      lassign $point x y
      set near [lmap other $open {expr {hypot([lindex $other 0] - $x, [lindex $other 1] - $y) <= $::spare_control_reach ? $other : [continue]}}]
      if {[llength $near] > $best_count} {
        set best $near
        set best_count [llength $near]
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $best {lindex $point 0}]] / $best_count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $best {lindex $point 1}]] / $best_count}]
    set centre [add_spare_module $x $y]
    lappend centres $centre
    lassign $centre cx cy
    set open [lmap point $open {expr {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy) > $::spare_control_reach ? $point : [continue]}}]
  }
  set control_modules [llength $centres]

  # Cover every cell region on a lattice
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set squares {}
  foreach point $cells {
    lassign $point x y
    dict lappend squares [expr {int(($x - $core_x0) / $::spare_pitch)}],[expr {int(($y - $core_y0) / $::spare_pitch)}] $point
  }
  foreach key [lsort -dictionary [dict keys $squares]] {
    set open [spare_uncovered [dict get $squares $key] $centres $::spare_cell_reach]
    if {![llength $open]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $open {lindex $point 0}]] / [llength $open]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $open {lindex $point 1}]] / [llength $open]}]
    lappend centres [add_spare_module $x $y]
  }

  # Fill the gaps that the lattice left
  set open [spare_uncovered $cells $centres $::spare_cell_reach]
  while {[llength $open]} {
    lassign [lindex $open 0] first_x first_y
    set near [lmap point $open {expr {hypot([lindex $point 0] - $first_x, [lindex $point 1] - $first_y) <= $::spare_cell_reach ? $point : [continue]}}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $near {lindex $point 0}]] / [llength $near]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $near {lindex $point 1}]] / [llength $near]}]
    lappend centres [add_spare_module $x $y]
    set open [spare_uncovered $open $centres $::spare_cell_reach]
    if {[lindex $open 0] eq [list $first_x $first_y]} {
      utl::error FLW 81 "no spare module can reach the cell at ([format %.0f $first_x], [format %.0f $first_y]) um"
    }
  }

  # Report the modules
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set handle [open $report w]
  puts $handle [format "%-8s %9s %9s" module x_um y_um]
  set index 0
  foreach centre $centres {
    puts $handle [format "spare_%02d %9.1f %9.1f" $index {*}$centre]
    incr index
  }
  close $handle
  note "Spares: $off_rows cells off the rows counted at the nearest row"
  note [format "Spares: %d modules (%d for the control units), %.0f um2, %.2f%% of %.0f um2 of cells" \
    $::spare_count $control_modules $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
}

# Keep repair off the spares and the nets at their pins
# Call this once the scan chains are stitched, since odb refuses to connect a pin of a
# dont_touch cell. Supplies are connected first, because global_connect passes over such
# cells. The clock gate stays free for the tree script's chains in front of it, and it has
# no other size. Placement repair upsized a free spare flop on its scan output, which then
# overlapped its fixed neighbour.
proc keep_spare_cells {} {
  set block [ord::get_db_block]
  global_connect
  set kept 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_gate [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^(spare_[0-9]+_(high|low_[0-9]+|clock)|scan_spare_[0-9]+_(scd|sce|q))$} [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  note "Spares: $kept cells and their tie nets kept from repair"
}
