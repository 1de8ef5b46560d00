# clock
create_clock -name clk -period 5.88 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# transitions
# data within 1.0 ns and clock within 0.3 ns, well inside the cells' tables,
# which are characterized up to 2.5 ns, for crosstalk margin and model accuracy
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.3 [all_clocks]

# scan enable
# held low in function mode; the flow's constraints leave it free so that hold
# repair also sees the shift paths
if {![info exists scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# west stream, from the hit concentrator
set west_inputs [get_ports {in_data[*] in_valid}]
set_input_delay {*}$outside -max 2.9 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 2.9 [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# east stream, to the trigger decision block
set east_outputs [get_ports {out_data[*] out_valid out_last}]
set_input_delay {*}$outside -max 2.6 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$outside -max 2.6 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# test ports
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2.9 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 2.9 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# reset
# rst_n asserts asynchronously and is released through the two-flop synchronizer,
# so it has no clocked budget; the bound keeps its wire to the synchronizer short,
# and no hold check applies to an asynchronous input
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1.0 -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_pins -of_objects [get_cells {u_reset_sync.*_stage*}] -filter "name == RESET_B"]
set_false_path -hold -from [get_ports rst_n]

# A reset asserted in the capture window of an edge must clear the memory
# wrappers' access flags before the macros' next edge: 5.88 ns less the 0.7 ns
# clock advance and the macros' 0.97 ns setup of a falling A_MEN, 4.21 ns after
# the edge. The timer does not follow an assertion through the synchronizer's
# clear, so the tree from its output is bounded from its clock pin, whose
# clock-to-output is within 0.15 ns of the clear-to-output. The 1.0 ns from
# the port to the synchronizer, those 0.15 ns, the 2.4 ns here and the flags'
# own clear of 0.53 ns make 4.08 ns. This bound is tighter than the recovery
# check that the path has anyway.
set access_flags [get_cells {u_*.memory_enable* u_*.write_enable* u_*.read_enable*}]
set_max_delay 2.4 -ignore_clock_latency -from [get_cells {u_reset_sync.second_stage*}] \
    -to [get_pins -of_objects $access_flags -filter "name == RESET_B"]
