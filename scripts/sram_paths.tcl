# read paths of each memory at the slow corner: macro to output register, output
# register to transport register, transport register to the readers, with the
# distance that each stage covers
set results $::env(RESULTS)
set stage $::env(STAGE)

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
read_db $results/$stage.odb
read_sdc $results/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc place_of {pin} {
    global dbu
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc worst {label from to} {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        error "no path for $label"
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lassign [place_of $start] x0 y0
    lassign [place_of $end] x1 y1
    set reach [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    puts [format "%-34s slack %6.3f ns  reach %7.1f um  %s -> %s" $label [get_property $path slack] $reach \
        [get_full_name $start] [get_full_name $end]]
}

foreach macro [get_cells -hierarchical *.u_macro] {
    set wrapper [string range [get_full_name $macro] 0 end-8]
    worst "$wrapper macro" [get_pins "$wrapper.u_macro/A_CLK"] [get_cells -hierarchical "$wrapper.output_reg*"]
    worst "$wrapper output" [get_cells -hierarchical "$wrapper.output_reg*"] [get_cells -hierarchical "$wrapper.transport*"]
    worst "$wrapper transport" [get_cells -hierarchical "$wrapper.transport*"] [all_registers]
}
