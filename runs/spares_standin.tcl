# Stand-in netlist with spare modules

# Run from the project root on a routed database without spares:
#   STANDIN_DB=FOLDER/final.odb STANDIN_OUT=FOLDER openroad -no_init -exit runs/spares_standin.tcl
# The modules overlap placed cells, which the power measurement does not mind. Each spare gate
# takes the clock leaf of the nearest functional gate, and each module's scan data buffer takes
# the module's last tie-low, because the chains are not stitched again.

source flow/setup.tcl
source flow/spares.tcl
set thread_count 4
set out $::env(STANDIN_OUT)
file mkdir $out
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

read_views
read_db $::env(STANDIN_DB)
set block [ord::get_db_block]

# Add the modules on the routed rows
add_spare_cells $out/spares.txt

# List the functional clock gates
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match spare_* [$inst getName]]} {
    lappend gates $inst
  }
}

# Move each spare gate onto the leaf of the nearest functional gate
foreach inst [$block getInsts] {
  if {![string match spare_*_gate [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set best {}
  set best_distance inf
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {hypot($gate_x - $x, $gate_y - $y)}]
    if {$distance < $best_distance} {
      set best $gate
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]

  # Tie the scan data buffer in front of the flop
  set buffer [$block findInst scan_[string map {_gate _data} [$inst getName]]]
  [$buffer findITerm A] connect [$block findNet [string map {_gate _low_3} [$inst getName]]]
}

write_db $out/final.odb
write_verilog -remove_cells $fill_cells $out/final.v
puts "standin: [llength $gates] functional gates, netlist and database written to $out"
