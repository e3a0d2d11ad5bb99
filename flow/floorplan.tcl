# Floorplan

source flow/setup.tcl
source flow/scan.tcl
begin_stage 2_floorplan

read_views
read_verilog $build_dir/1_synth.v
link_design $top
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Find the macros by master, in index order
set macros_by_master {}
foreach inst [$block getInsts] {
  dict set macros_by_master [[$inst getMaster] getName] [$inst getName] $inst
}
set accumulators {}
foreach name [lsort -dictionary [dict keys [dict get $macros_by_master RM_IHPSG13_2P_1024x32_c2_bm_bist]]] {
  lappend accumulators [dict get $macros_by_master RM_IHPSG13_2P_1024x32_c2_bm_bist $name]
}
set snapshots {}
foreach name [lsort -dictionary [dict keys [dict get $macros_by_master RM_IHPSG13_1P_512x64_c2_bm_bist]]] {
  lappend snapshots [dict get $macros_by_master RM_IHPSG13_1P_512x64_c2_bm_bist $name]
}
if {[llength $accumulators] != 6 || [llength $snapshots] != 2} {
  utl::error FLW 10 "expected 6 accumulator and 2 snapshot macros, found [llength $accumulators] and [llength $snapshots]"
}
set accumulator_master [[lindex $accumulators 0] getMaster]
set accumulator_width [microns [$accumulator_master getWidth]]
set accumulator_height [microns [$accumulator_master getHeight]]
set snapshot_master [[lindex $snapshots 0] getMaster]
set snapshot_width [microns [$snapshot_master getWidth]]
set snapshot_height [microns [$snapshot_master getHeight]]

# Sum the synthesized areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at the fixed outline
foreach lib [[ord::get_db] getLibs] {
  if {[set site_object [$lib findSite $site]] ne "NULL"} break
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]
lassign $core_size core_width core_height
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  utl::error FLW 71 "core $core_width x $core_height um is off the $site_width x $row_height um site grid"
}
set core_area [expr {$core_width * $core_height}]
note [format "Cells %.0f um2 + macros %.0f um2 in a core of %.0f um2: %.2f%% utilization (target %.0f%%)" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $utilization}]]
note [format "Core %.2f x %.2f um (aspect %.2f)" $core_width $core_height [expr {$core_height / $core_width}]]

# Size channel C1 for the read capture, add and write logic of acc 0 to 3
# Two thirds of the accumulator unit sits there, under two macro widths. Rows stay at
# least 120 um tall so that the four facing pin fields keep room for their hold cells.
set c1_density 0.5
set units [json::json2dict [read_text $build_dir/1_synth_units.json]]
set accumulator_logic 0.0
dict for {name unit} [dict get $units modules] {
  if {[dict exists $unit num_cells_by_type RM_IHPSG13_2P_1024x32_c2_bm_bist]} {
    set accumulator_logic [dict get $unit area]
  }
}
set c1_logic [expr {$accumulator_logic * 4.0 / 6.0}]
set c1_rows [expr {max(120.0, $c1_logic / (2 * $accumulator_width * $c1_density))}]
set c1_height [snap_up [expr {$c1_rows + 2 * $macro_halo}] $row_height]
note [format "C1: accumulator logic %.0f um2, 4/6 of it %.0f um2 at %.0f%% over 2 x %.2f um needs %.1f um of rows" \
  $accumulator_logic $c1_logic [expr {100 * $c1_density}] $accumulator_width \
  [expr {$c1_logic / (2 * $accumulator_width * $c1_density)}]]
note [format "C1: %.2f um of rows + 2 x %.0f um halo = %.2f um" $c1_rows $macro_halo $c1_height]

# Space the stacked accumulator rows apart
# The south row (N) and the middle row (MX) face each other with the macros' top edges.
# Read from the macro layout, that edge carries NWell and Metal4 on the boundary itself,
# Metal2 at 0.03 um and Metal1, Metal3 and Activ at 0.24 um or more inside it. The kit's
# largest spacing between those shapes is NW.b1, 1.80 um of PWell between NWell regions
# of different nets; the metal rules (M1.b to M4.b, 0.18 to 0.21 um, and 0.60 um beside
# wide lines) need less. The gap is that 1.80 um rounded up to one row height, so that the
# middle row keeps its place on the 0.42 um horizontal track grid and the rows.
# The Metal5 and TopMetal1 straps run across it as across the rest of the core.
set stack_rule 1.80
set stack_gap [snap_up $stack_rule $row_height]
note [format "Stacked accumulator rows %.2f um apart (NW.b1 %.2f um, rounded up to a row)" $stack_gap $stack_rule]

# Give the main band the rest of the height
set main_height [expr {$core_height - $snapshot_height - 3 * $accumulator_height - $stack_gap - $c1_height}]
set centre_width [expr {$core_width - 2 * $accumulator_width}]
set snapshot_gap [expr {$core_width - 2 * $snapshot_width}]
note [format "Main band %.2f um = %.2f - snapshot %.2f - 3 x %.2f - gap %.2f - C1 %.2f" \
  $main_height $core_height $snapshot_height $accumulator_height $stack_gap $c1_height]
note [format "Centre channel %.2f um, snapshot gap %.2f um" $centre_width $snapshot_gap]
if {$main_height < 4 * $macro_halo || $centre_width < 4 * $macro_halo || $snapshot_gap < 4 * $macro_halo} {
  utl::error FLW 11 "the core is too small for the macro plan"
}
set free_area [expr {$core_area - $macro_area}]
note [format "Cells take %.0f%% of the area outside the macros" [expr {100 * $cell_area / $free_area}]]

# Create the die, core and rows
# Macros sit on the core's edge, so these margins are also their distance to the die edge:
# 7.68 um west and east, 7.56 um south and north. The macro layouts put NWell on every
# boundary and Metal3 or Metal4 on their west, east and top ones; the south snapshots' and north
# accumulators' outer edges are their top edges. The abutting neighbour's macros stand as
# far inside its own edge, so the closest shapes of two instances are 15.36 um apart, and
# a shape of the chip's on the die edge is 7.56 um away: both over NW.b1 (1.80 um), the
# largest spacing rule among the layers the macros draw.
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
note [format "Die %.2f x %.2f um, core at (%.2f, %.2f)" $die_width $die_height $margin_x $margin_y]

# Lay tracks on the cell grid, as the kit lists them
set tracks {}
set handle [open $kit_dir/libs.tech/librelane/sg13g2_stdcell/tracks.info]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 4} {
    lassign $line layer direction offset pitch
    dict set tracks $layer $direction [list $offset $pitch]
  }
}
close $handle
dict for {layer grid} $tracks {
  lassign [dict get $grid X] x_offset x_pitch
  lassign [dict get $grid Y] y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Macro rows, bottom edge above the core origin
set south_row [expr {$snapshot_height + $main_height}]
set row_bottom [dict create \
  snapshot 0.0 \
  south $south_row \
  middle [expr {$south_row + $accumulator_height + $stack_gap}] \
  north [expr {$core_height - $accumulator_height}]]

# Accumulator slots: index, row, side, orientation (R0 is N with pins facing south, MX is FS with pins facing north)
set accumulator_slots {
  0 north  west R0
  1 north  east R0
  2 middle west MX
  3 middle east MX
  4 south  west R0
  5 south  east R0
}

# Snapshot slots: even sample lane west, odd east, both FS
set snapshot_slots {
  0 snapshot west MX
  1 snapshot east MX
}

# Place the macros
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
foreach {macros slots width} [list $accumulators $accumulator_slots $accumulator_width \
                                   $snapshots $snapshot_slots $snapshot_width] {
  foreach {index row side orientation} $slots {
    set inst [lindex $macros $index]
    set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $width}]
    set y [expr {$core_y0 + [dict get $row_bottom $row]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    note [format "%-44s %-8s %-4s %-2s at (%.2f, %.2f)" [$inst getName] $row $side $orientation $x $y]
  }
}

# Keep cells out of the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Check the macro placement
check_macro_placement

# Keep logic out of the channel mouths, where macro pin fields and channel routes meet
set c1_bottom [expr {$core_y0 + [dict get $row_bottom middle] + $accumulator_height + $macro_halo}]
set c1_top [expr {$core_y0 + [dict get $row_bottom north] - $macro_halo}]
set centre_x0 [expr {$core_x0 + $accumulator_width + $macro_halo}]
set centre_x1 [expr {$core_x1 - $accumulator_width - $macro_halo}]
set gap_x0 [expr {$core_x0 + $snapshot_width + $macro_halo}]
set gap_x1 [expr {$core_x1 - $snapshot_width - $macro_halo}]
set south_mouth [expr {$core_y0 + $south_row}]
set gap_mouth [expr {$core_y0 + $snapshot_height}]
set mouths [list \
  "C1 west" [expr {$core_x0 + $accumulator_width - $macro_halo}] $c1_bottom [expr {$core_x0 + $accumulator_width + $macro_halo}] $c1_top \
  "C1 east" [expr {$core_x1 - $accumulator_width - $macro_halo}] $c1_bottom [expr {$core_x1 - $accumulator_width + $macro_halo}] $c1_top \
  "centre channel" $centre_x0 [expr {$south_mouth - $macro_halo}] $centre_x1 [expr {$south_mouth + $macro_halo}] \
  "snapshot gap" $gap_x0 [expr {$gap_mouth - $macro_halo}] $gap_x1 [expr {$gap_mouth + $macro_halo}]]
foreach {name x0 y0 x1 y1} $mouths {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  note [format "Soft blockage at %-15s (%.2f, %.2f) to (%.2f, %.2f)" $name $x0 $y0 $x1 $y1]
}

# Place the pins
suppress_message PPL 70
source flow/pins.tcl

# Give every constant its own tie cell next to its load
foreach {cell port} [concat $tie_high $tie_low] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

# Swap the flops for scan flops while no grid is in place
swap_scan_flops

write_db $build_dir/2_floorplan.odb
save_stage_image $report_dir/2_floorplan.png

end_stage
