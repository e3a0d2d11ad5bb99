# Synthesis

yosys -import
source flow/setup.tcl
begin_stage 1_synth

# Read kit cells and macros as black boxes
read_liberty -lib $slow_lib
foreach name $macro_names {
  read_liberty -lib $sram_dir/lib/${name}_slow_1p08V_125C.lib
}

# Read the RTL with one module for each instance
read_slang -j $thread_count --top $top --keep-hierarchy {*}[dict get $design files]
hierarchy -check -top $top

# Drop assertions and prints, which are for simulation
chformal -remove
delete t:\$print

# Keep the units of the top apart until they are mapped
set units [tee -q -s result.string select -list-mod $top/c:* %M]
setattr -mod -set keep_hierarchy 1 $top/c:* %M
note "Mapping [llength $units] units"
synth -top $top -flatten

# Map flops to the slow corner
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use
opt

# Map logic for the 10 ns clock
# Map for delay over a choice network (dch, map -B 0.9), and leave buffering to repair in placement.
set abc_constraints $build_dir/1_synth_abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
abc -liberty $slow_lib {*}$dont_use -constr $abc_constraints -D 10000 \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
opt -purge

# Name each flop after the register that it holds
yosys rename -wire -suffix _reg t:sg13g2_dfrbp*

# Report each unit before flattening
setundef -zero
tee -q -o $build_dir/1_synth_units.json stat -json -liberty $slow_lib
set units_stat [json::json2dict [read_text $build_dir/1_synth_units.json]]

# The top's area in the statistics includes its units, so its own share is what is left.
set lines [list [format "%-20s %-26s %8s %8s %8s %12s" unit module cells flops macros area_um2]]
set total_cells 0
set unit_area 0.0
dict for {name unit} [dict get $units_stat modules] {
  lassign [split [string trimleft $name \\] \$] module path
  set flops 0
  set macros 0
  dict for {type count} [dict get $unit num_cells_by_type] {
    if {[string match sg13g2_dfrbp* $type]} { incr flops $count }
    if {$type in $macro_names} { incr macros $count }
  }
  set cells [expr {[dict get $unit num_cells] - $macros}]
  incr total_cells $cells
  if {$path eq ""} {
    set top_line [list "(top)" $module $cells $flops $macros [dict get $unit area]]
  } else {
    set unit_area [expr {$unit_area + [dict get $unit area]}]
    lappend lines [format "%-20s %-26s %8d %8d %8d %12.0f" [string range $path [string length $top.] end] \
      $module $cells $flops $macros [dict get $unit area]]
  }
}
lassign $top_line instance module cells flops macros total_area
lappend lines [format "%-20s %-26s %8d %8d %8d %12.0f" $instance $module $cells $flops $macros [expr {$total_area - $unit_area}]]
lappend lines [format "%-47s %8d %30.0f" "total before flattening" $total_cells $total_area]
note [join $lines \n]

# Flatten
setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
opt_clean -purge

# Remove the buffers that ABC left, so that repair starts from bare logic
set buffer_map $build_dir/1_synth_buffers.v
set handle [open $buffer_map w]
foreach buffer {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
  puts $handle "module $buffer (input A, output X);\n  assign X = A;\nendmodule"
}
close $handle
techmap -map $buffer_map
opt_clean -purge

# Tie constants and write the netlist
splitnets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge
check -assert -mapped
tee -q -o $report_dir/1_synth_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# Count cells and area, without buffers, which are all gone
set flat_stat [tee -q -s result.string stat -liberty $slow_lib]
regexp {(\d+)\s+\S+\s+cells} $flat_stat -> cell_count
regexp {Chip area for module '\\[^']+': ([0-9.]+)} $flat_stat -> cell_area
note [format "Netlist: %d cells with the SRAMs, %.0f um2 of standard cells, no buffers" $cell_count $cell_area]

end_stage
