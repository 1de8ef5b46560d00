# every endpoint below a slack, with its worst path's start, at one stage of
# the flow: setup and hold at both corners
set results $::env(RESULTS)
set stage $::env(STAGE)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $results/$stage.odb
set ::clock_tree_built [expr {![string match 3_* $stage]}]
read_sdc $::env(ENDPOINT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set slack_max $::env(ENDPOINT_SLACK_MAX)
set out [open $::env(ENDPOINT_TABLE) w]
puts $out "check\tcorner\tslack_ns\tstart\tend"
foreach {check kind corner} {setup max slow setup max fast hold min fast hold min slow} {
    set count 0
    foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $slack_max] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $out [format "%s\t%s\t%.4f\t%s\t%s" $check $corner [get_property $path slack] $start $end]
        incr count
    }
    puts [format "%s at %s: %d endpoints below %.3f ns" $check $corner $count $slack_max]
}
close $out
