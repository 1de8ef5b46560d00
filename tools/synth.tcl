set top $::env(DESIGN_NAME)
set results $::env(SYNTH_RESULTS)
file mkdir $results/reports

set_thread_count $::env(NUM_CORES)

# libraries, macros last since the first sets the units
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_design_rules -same_polarity -keep_tap_names

# registers keep their names until the outline is frozen, so that the
# register-level checks of sign-off can pair them with the source
set_register_policy keep
set_keep_registers

if {[info exists ::env(SYNTH_RESET)]} {
    set_reset_inputs $::env(SYNTH_RESET)
}

set rtl_options {-ignore_assertions}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}$::env(VERILOG_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# aim 5% beyond the layout's derate, for the scan flops, wires and skew that
# synthesis does not see; the memories keep their own timing
set_timing_derate -late -cell_delay 1.10 [get_lib_cells sg13g2_*]

# the accumulate loops set the clock and lose most to scan flops, so they get
# a further margin
set loops [get_cells -quiet -hierarchical *u_cell.acc*]
if {[llength $loops]} {
    set_path_margin 0.6 -to $loops
}

# instantiated clock gates stay, the always-enabled ones included
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $results/stages

report_results > $results/reports/results.txt
report_cell_usage > $results/reports/cells.txt
report_estimate -path_count 4 > $results/reports/estimate.txt
report_checks -path_count 20 > $results/reports/checks.txt
report_self_check > $results/reports/self_check.txt
write_register_record $results/reports/registers.tsv

write_netlist $results/$top.v
