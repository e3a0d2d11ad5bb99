# Hand-off views: abstract, netlist, parasitics and constraints

source flow/backend.tcl
begin_stage 9_views

read_views
read_db $build_dir/final.odb
file mkdir $view_dir

# Abstract with every occupied layer blocked
write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
note "Abstract: $view_dir/$top.lef"

# Netlist, parasitics and the functional constraints
# The plain SPEF is the nominal extraction, and each corner's copy carries its name.
write_verilog -remove_cells $fill_cells $view_dir/$top.v
file copy -force $build_dir/final_typ.spef $view_dir/$top.spef
foreach corner {slow typ fast} {
  file copy -force $build_dir/final_$corner.spef $view_dir/${top}_$corner.spef
}
file copy -force $func_sdc $view_dir/[file tail $func_sdc]
note "Netlist, parasitics and constraints: $view_dir/$top.v, $top.spef and one a corner, [file tail $func_sdc]"

end_stage
