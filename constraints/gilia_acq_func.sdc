# Gilia-ACQ functional mode

# Core clock
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Transition limits: a tenth of the 10 ns functional period on data nets, a twentieth on
# the clock network, tighter than every Liberty limit of the cells (2.507 ns)
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Keep scan_en low, because the shift mode times the scan paths
set_case_analysis 0 [get_ports scan_en]

# Open the spare clock gates for timing
# Each spare gate's enable is tied low until a metal fix, which leaves the scan path out of
# its register unclocked and the next scan input unconstrained in this mode. Timing the
# spare registers as a fix would clock them keeps every endpoint constrained and lets the
# tree balance them. The query may match nothing before the spares are placed.
set spare_enables [get_pins -quiet spare_*_gate/GATE]
if {[llength $spare_enables]} {
  set_case_analysis 1 $spare_enables
}

# Port groups
set chain_inputs [get_ports {sample_in_* config_in_* report_in_*}]
set chain_outputs [get_ports {sample_out_* config_out_* report_out_*}]
set strap_inputs [get_ports {instance_id* scan_en scan_in*}]
set strap_outputs [get_ports scan_out*]

# Drivers and loads (pF)
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $chain_inputs [get_ports rst_n] $strap_inputs]
set_load 0.010 [concat $chain_inputs $chain_outputs [get_ports rst_n]]
set_load 0.020 [concat $strap_inputs $strap_outputs [get_ports clk]]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chains to and from the abutting neighbours
# The negative minimum output delay keeps hold across the abutment with 0.2 ns between instances.
set_input_delay {*}$outside -min 0.0 $chain_inputs
set_input_delay {*}$outside -max 3.5 $chain_inputs
set_output_delay {*}$outside -min -0.2 $chain_outputs
set_output_delay {*}$outside -max 3.5 $chain_outputs

# Reset from the chip's reset tree
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$outside -max 5.0 [get_ports rst_n]

# Instance strap and scan ports
set_input_delay {*}$outside -min 0.0 $strap_inputs
set_input_delay {*}$outside -max 3.5 $strap_inputs
set_output_delay {*}$outside -min 0.0 $strap_outputs
set_output_delay {*}$outside -max 3.5 $strap_outputs
