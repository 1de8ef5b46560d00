source [file join [file dirname [info script]] base_instances.tcl]
read_db $::env(METAL_START)
set block [ord::get_db_block]
set work $::env(METAL_WORK)
file mkdir $work

# A change is made on the base that went to the chip, so a start whose
# instances differ from the fingerprint is refused before anything is read or
# routed.
set fingerprint [base_fingerprint_read $::env(BASE_FINGERPRINT)]
set reference [expr {[info exists ::env(BASE_REFERENCE)] ? $::env(BASE_REFERENCE) : ""}]
set difference [base_difference $block $fingerprint $work $reference]
if {$difference ne ""} {
    puts "FAIL  metal start: $::env(METAL_START) is not the base of $::env(BASE_FINGERPRINT): $difference"
    exit 1
}
puts "pass  metal start: [dict get $fingerprint instances] instances as in $::env(BASE_FINGERPRINT)"
if {[info exists ::env(METAL_START_ONLY)]} {
    exit 0
}

# timing of the start, for a change that picks its nets by slack
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_sdc $::env(METAL_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(METAL_START_SPEF)
}
puts [format "Metal start: slow setup %.3f ns, fast hold %.3f ns" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

source $::env(FLOW_DIR)/route_layers.tcl

# every pin and port with the name of its net
proc pin_nets {block} {
    set nets {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            dict set nets "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    foreach bterm [$block getBTerms] {
        dict set nets "port [$bterm getName]" [[$bterm getNet] getName]
    }
    return $nets
}

set start [base_instance_lines $block]
set before [pin_nets $block]

# the change, on the global routes of the start
global_route -start_incremental
source $::env(METAL_CHANGE)

# Only spare pins may change their nets, and no cell may be added, removed,
# moved or resized.
set after [pin_nets $block]
set moved [base_first_difference $start [base_instance_lines $block]]
if {$moved ne ""} {
    puts "FAIL  metal change: $::env(METAL_CHANGE) changes a cell: $moved"
    exit 1
}
set changed {}
set touched {}
dict for {pin net} $after {
    set was [dict get $before $pin]
    if {$was eq $net} {
        continue
    }
    if {![string match $::env(METAL_SPARES) $pin]} {
        puts "FAIL  metal change: $::env(METAL_CHANGE) moves $pin, which is no spare, from net {$was} to {$net}"
        exit 1
    }
    lappend changed $pin
    foreach name [list $was $net] {
        set net_object [$block findNet $name]
        if {$name eq "" || $net_object eq "NULL"} {
            continue
        }
        if {[$net_object isSpecial]} {
            puts "FAIL  metal change: $::env(METAL_CHANGE) moves $pin on or off the supply net $name"
            exit 1
        }
        dict set touched $name $net_object
    }
}
if {[llength $changed] == 0} {
    puts "FAIL  metal change: $::env(METAL_CHANGE) reconnects no pin"
    exit 1
}
foreach pin [lsort $changed] {
    puts "Metal change: $pin from {[dict get $before $pin]} to {[dict get $after $pin]}"
}

# wires of the touched nets go, and those nets are routed again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# The router's own options come from the tool settings. They must keep it
# from adding any cell, even for an antenna, since a cell changes the base
# layers.
set drc_report $::env(METAL_DRC_REPORT)
set route_options $::env(METAL_ROUTE_OPTIONS)
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 {*}$route_options

# nets that the router's report names, and its count of violations
proc violation_nets {file} {
    set in [open $file]
    set text [read $in]
    close $in
    set nets {}
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach source [split [string trim $sources]] {
            if {[string match net:* $source]} {
                dict set nets [string range $source 4 end] 1
            }
        }
    }
    return [list [dict keys $nets] [llength [regexp -all -inline -line {^violation type:} $text]]]
}

# The router may leave violations among the wires that it kept, as in the ECO
# stage. Nets named in the report lose their wires and are routed again, up
# to three times.
foreach attempt {1 2 3} {
    set nets [lindex [violation_nets $drc_report] 0]
    if {[llength $nets] == 0} {
        break
    }
    puts "Metal change: [llength $nets] nets with violations routed again, attempt $attempt"
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 {*}$route_options
}

# routing keeps every cell and connection of the change
set moved [base_first_difference $start [base_instance_lines $block]]
if {$moved ne ""} {
    puts "FAIL  metal change: routing changes a cell: $moved"
    exit 1
}
if {[pin_nets $block] ne $after} {
    puts "FAIL  metal change: routing changes a connection"
    exit 1
}

set violations [lindex [violation_nets $drc_report] 1]
set antennas [check_antennas -report_file $::env(METAL_ANTENNA_REPORT)]
write_db $::env(METAL_OUTPUT)
puts "Metal change: [llength $changed] spare pins reconnected, [dict size $touched] nets routed again,\
    $violations routing violations, $antennas antenna violations, written to $::env(METAL_OUTPUT)"
