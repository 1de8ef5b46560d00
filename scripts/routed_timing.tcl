set mode $::env(ROUTED_MODE)
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

# corners take the names of their cell libraries' conditions
set corners {}
foreach {corner libraries} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    if {![regexp {(slow|fast|typ)_[^.]+} [file tail [lindex $libraries 0]] condition]} {
        error "no corner condition in the name of [lindex $libraries 0]"
    }
    dict set corners $corner $condition
}

define_corners {*}[dict keys $corners]
foreach {corner libraries} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ROUTED_LAYOUT)
read_spef $::env(ROUTED_SPEF)

# the constraints of this mode, with every message of the reading kept
set ::clock_tree_built 1
sta::redirect_string_begin
set fault [catch {read_sdc $::env(ROUTED_SDC)} message]
set text [sta::redirect_string_end]
puts -nonewline $text
set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $text]
if {$fault} {
    verdict "constraints of $mode" 0 "[file tail $::env(ROUTED_SDC)] stops: $message"
} else {
    verdict "constraints of $mode" [expr {![llength $warnings]}] \
        "[file tail $::env(ROUTED_SDC)], [llength $warnings] warnings [lrange $warnings 0 4]"
}
set_propagated_clock [all_clocks]

# every endpoint timed, every register clocked, no loop
sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
set text [sta::redirect_string_end]
puts -nonewline $text
verdict "endpoints in $mode" $clean [expr {$clean ? "all constrained" : [join [lrange [split [string trim $text] \n] 0 5] " "]}]

# every port has its delays, but the asynchronous inputs, which are bounded by a maximum delay
sta::redirect_string_begin
set clean [check_setup -verbose -no_input_delay -no_output_delay]
set text [sta::redirect_string_end]
puts -nonewline $text
set open {}
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $::env(ROUTED_ASYNCHRONOUS_INPUTS)} {
        lappend open $port
    }
}
if {!$clean && ![regexp {^\s+\S+$} [lindex [split [string trim $text \n] \n] end]]} {
    verdict "port delays in $mode" 0 "unread report: [string trim $text]"
} else {
    verdict "port delays in $mode" [expr {![llength $open]}] "[llength $open] ports without a delay [lrange $open 0 4]"
}

# rows of the pending list: NAME:CHECK or NAME:CHECK:ITEM and a reason
set pending {}
if {[file exists $::env(PENDING)]} {
    set file [open $::env(PENDING)]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend pending [lindex [split $line] 0]
    }
    close $file
}

proc pending_row {item} {
    foreach key $::pending {
        if {![regexp {^([^:]+):([^:]+)(?::(.+))?$} $key -> name check items]} {
            continue
        }
        if {[string match $name $::env(SIGNOFF_NAME)] && $check eq "slack" && ($items eq "" || [string match $items $item])} {
            return $key
        }
    }
    return ""
}

# worst setup and hold slack at each corner
foreach {corner condition} $corners {
    foreach {check side} {setup max hold min} {
        set item $check/$mode/$condition
        set slack [worst_slack -$side -corner $corner]
        if {abs($slack) > 1e20} {
            verdict "slack $item" 0 "no constrained path"
            continue
        }
        set figure [format "%.3f ns" $slack]
        if {$slack >= 0} {
            verdict "slack $item" 1 $figure
        } elseif {[set key [pending_row $item]] ne ""} {
            puts "open  slack $item: $figure, listed as $key"
        } else {
            verdict "slack $item" 0 "$figure, not listed in [file tail $::env(PENDING)]"
            report_checks -path_delay $side -corner $corner -format full_clock_expanded
        }
    }
}

if {$failures} {
    puts "$failures checks of mode $mode failed"
    exit 1
}
puts "routed timing checks of mode $mode pass"
