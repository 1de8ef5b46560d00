# worst path of each array cell's accumulate loop at the slow corner
set results $::env(RESULTS)
set stage $::env(STAGE)
set out $::env(OUT)

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
read_db $results/$stage.odb
read_sdc $results/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# the tree's latencies count once it is built
if {[llength [get_cells -quiet -hierarchical *clkbuf*]] > 0} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set report [open $out w]
puts $report "column\trow\tslack_ns\tstartpoint\tendpoint"
set worst {}
set cells 0
foreach register [get_cells -hierarchical {u_array.columns*.cells*.u_cell.acc\[0\]*}] {
    set name [get_full_name $register]
    regexp {columns\[(\d+)\]\.cells\[(\d+)\]} $name -> column row
    if {[info exists seen($column,$row)]} {
        continue
    }
    set seen($column,$row) 1
    set prefix "u_array.columns\\\[$column\\\].cells\\\[$row\\\].u_cell"
    set ends [get_pins -hierarchical "$prefix.acc*/D"]
    set starts [get_cells -hierarchical [list "$prefix.acc*" "$prefix.act_reg*" "$prefix.weight_reg*" "$prefix.first_reg*"]]
    set path [lindex [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        error "no loop path found in column $column row $row"
    }
    set slack [get_property $path slack]
    puts $report [format "%d\t%d\t%.3f\t%s\t%s" $column $row $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    lappend worst [list $slack $column $row]
    incr cells
}
close $report

if {$cells != 12 * $::env(COLUMNS)} {
    error "found $cells array cells, expected [expr {12 * $::env(COLUMNS)}]"
}
set worst [lsort -real -index 0 $worst]
puts [format "loops: %d cells, worst slack %.3f ns (column %d, row %d), best %.3f ns" $cells \
    {*}[lindex $worst 0] [lindex $worst end 0]]
