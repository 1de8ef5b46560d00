# clock
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# transitions
# the limits of function mode, which the layout is built to
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.3 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# memory read data
# the kit's memory view sets a load limit of 6.4e-14 on the read data, a value in
# farads where the unit is the picofarad, which no load meets; the read data is
# held to the largest load of the view's own tables instead
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, the tester on both sides
set inputs [get_ports {in_data[*] in_valid out_ready scan_en scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 8.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 8.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# reset
# rst_n asserts asynchronously; in shift mode it drives the whole reset tree
# through the synchronizer's bypass, so the bound covers that tree, and no hold
# check applies to an asynchronous input
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
