# function mode with scan_en free, so that the flow repairs the shift paths too
set scan_en_free 1
source [file join [file dirname [info script]] func.sdc]

# reset
# with scan_en free the synchronizer's bypass drives the reset tree, which gets
# the bound of shift mode
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]

# scan enable
# scan_en is held low in function mode and moves at the 20 ns shift period, three
# function cycles, so the flow gives its paths three cycles for setup and keeps
# hold at the same edge; sign-off times them in both modes without this
set_multicycle_path 3 -setup -from [get_ports scan_en]
set_multicycle_path 2 -hold -from [get_ports scan_en]
