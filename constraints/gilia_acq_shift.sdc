# Gilia-ACQ scan shift mode

# Shift clock on the core clock pin
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Transition limits: the functional mode's (a tenth of its 10 ns period on data nets, a
# twentieth on the clock network), since shift runs the same cells and nets
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port groups
set inputs [get_ports {rst_n instance_id* scan_en scan_in* sample_in_* config_in_* report_in_*}]
set outputs [get_ports {scan_out* sample_out_* config_out_* report_out_*}]

# Drivers and loads (pF)
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 0.020 [concat $inputs $outputs [get_ports clk]]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0.0 $inputs
set_input_delay {*}$outside -max 10.0 $inputs
set_output_delay {*}$outside -min 0.0 $outputs
set_output_delay {*}$outside -max 10.0 $outputs
