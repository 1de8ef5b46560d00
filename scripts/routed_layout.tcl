set layout $::env(ROUTED_LAYOUT)
if {[file extension $layout] eq ".def"} {
    foreach lef $::env(ROUTED_LEFS) {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

proc inside {inner outer} {
    expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin] &&
          [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}
}

proc overlap {first second} {
    expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
          [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}
}

# macros: placed, fixed, inside the die and apart
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict "macros found" [expr {[llength $macros] > 0}] "[llength $macros] macros"
set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {![inside $box $die]} {
        lappend faults "$name outside the die"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        if {[overlap [$first getBBox] [$second getBBox]]} {
            lappend faults "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict "macro placement" [expr {![llength $faults]}] "[llength $faults] faults [lrange $faults 0 4]"

# every instance legal, macros included
set report [file join $::env(ROUTED_REPORTS) check_placement.json]
file delete -force $report
set fault [catch {check_placement -verbose -report_file_name $report} message]
verdict "check_placement" [expr {!$fault}] [expr {$fault ? "$message, see $report" : "legal"}]

# supplies: every shape and pin of each supply net joined
foreach supply $::env(ROUTED_SUPPLIES) {
    set report [file join $::env(ROUTED_REPORTS) power_grid_$supply.rpt]
    file delete -force $report
    set fault [catch {check_power_grid -net $supply -error_file $report} message]
    verdict "supply $supply" [expr {!$fault}] [expr {$fault ? "$message, see $report" : "connected"}]
}

# wires: every signal net with two or more pins carries routing
set routed 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire length] == 0} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
verdict "routed nets" [expr {$routed > 0 && ![llength $unrouted]}] \
    "$routed routed, [llength $unrouted] without wires [lrange $unrouted 0 4]"

# the router's own check: its report present and empty
set drc $::env(ROUTED_DRC)
if {![file exists $drc]} {
    verdict "router DRC" 0 "no report $drc"
} else {
    set file [open $drc]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type} $text]
    if {[string trim $text] eq ""} {
        verdict "router DRC" 1 "no violations in [file tail $drc]"
    } elseif {$violations} {
        verdict "router DRC" 0 "$violations violations in $drc"
    } else {
        verdict "router DRC" 0 "$drc is not empty and lists no violation it could read"
    }
}

# constraints as the flow read them
# The flow's write_ref_sdc step defines the clock a second time, which is no
# fault. The scan swap replaces flops under their own names after the
# floorplan has read the constraints, so an exception on such a flop is
# dropped (STA-3294) and written back to the new flops with the stage's
# constraints (STA-3560); a drop counts only in a log without that write-back.
set logs [lsort [glob -nocomplain [file join $::env(FLOW_LOGS) *.log]]]
set readings 0
set warnings {}
foreach log $logs {
    set file [open $log]
    set lines [split [read $file] \n]
    close $file
    set written_back [expr {[lsearch -regexp $lines {\[WARNING STA-3560\] .*written to the objects that were made again under their names}] >= 0}]
    foreach line $lines {
        if {[string match read_sdc* $line]} {
            incr readings
        }
        if {$written_back && [regexp {\[WARNING STA-(3294|3560)\]} $line]} {
            continue
        }
        if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line] && ![regexp {clock \S+ is defined anew} $line]} {
            lappend warnings "[file tail $log]: $line"
        }
    }
}
verdict "flow constraints" [expr {$readings > 0 && ![llength $warnings]}] \
    "$readings readings in [llength $logs] logs, [llength $warnings] warnings [lrange $warnings 0 4]"

if {$failures} {
    puts "$failures checks of the routed layout failed"
    exit 1
}
puts "routed layout checks pass"
