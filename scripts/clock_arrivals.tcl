set corner $::env(ARRIVAL_CORNER)
set limit $::env(ARRIVAL_SPREAD_LIMIT)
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

foreach library $::env(ARRIVAL_LIBRARIES) {
    read_liberty $library
}
read_db $::env(ARRIVAL_LAYOUT)

# parasitics from the routed wires with the kit's extraction rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(ARRIVAL_WORK) $corner.spef]
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# the spread is the tree's own, so the variation derates come off
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# each sink's branch is the clock gate above it, or the free tree
set block [ord::get_db_block]
set gate_master $::env(ARRIVAL_GATE_CELL)
proc branch_of {net} {
    global branches gate_master
    set name [$net getName]
    if {[info exists branches($name)]} {
        return $branches($name)
    }
    set branch ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $gate_master} {
            set branch [$inst getName]
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set branch [branch_of [$input getNet]]
                    break
                }
            }
        }
    }
    if {$branch eq ""} {
        set branch free
        if {![llength [$net getBTerms]]} {
            set branch "undriven [$net getName]"
        }
    }
    set branches($name) $branch
    return $branch
}

# rising arrival at each sink
set registers {}
set memories {}
set unclocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set iterm [$inst findITerm A_CLK]
        set kind memory
    } else {
        set iterm [$inst findITerm CLK]
        set kind register
        if {$iterm eq "NULL" || [$master getName] eq $gate_master} {
            continue
        }
        set lib_cell [get_lib_cells -quiet */[$master getName]]
        if {$lib_cell eq "" || ![get_property $lib_cell is_sequential]} {
            continue
        }
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {[$iterm getNet] eq "NULL" || ![string is double -strict $arrival] || $arrival > 1e6} {
        lappend unclocked $name
        continue
    }
    set branch [branch_of [$iterm getNet]]
    if {$kind eq "memory"} {
        lappend memories [list $name $arrival $branch]
    } else {
        lappend registers [list $name $arrival $branch]
        lappend sinks($branch) $arrival
    }
}
verdict "clocked sinks" [expr {![llength $unclocked] && [llength $registers] && [llength $memories]}] \
    "[llength $registers] registers, [llength $memories] memories, [llength $unclocked] without a clock arrival [lrange $unclocked 0 4]"

proc summary {values} {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [lindex $values 0] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}] [expr {$sum / [llength $values]}]]
}

# the table: the free tree first, then each gate's branch
set report [open [file join $::env(ARRIVAL_WORK) $corner.tsv] w]
puts $report "branch\tregisters\tearliest_ns\tlatest_ns\tspread_ns\tmean_ns"
puts [format "clock arrivals at %s without derates (ns)" $corner]
puts [format "  %-52s %9s %8s %8s %7s %7s" branch registers earliest latest spread mean]
set names [lsort [array names sinks]]
if {[lsearch $names free] >= 0} {
    set names [concat free [lsearch -all -inline -not $names free]]
}
foreach branch $names {
    lassign [summary $sinks($branch)] count earliest latest spread mean
    puts [format "  %-52s %9d %8.3f %8.3f %7.3f %7.3f" $branch $count $earliest $latest $spread $mean]
    puts $report [format "%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $branch $count $earliest $latest $spread $mean]
    if {[string match "undriven *" $branch]} {
        verdict "branch $branch" 0 "$count registers on a clock net without a driver"
    }
}
set arrivals {}
foreach entry $registers {
    lappend arrivals [lindex $entry 1]
}
lassign [summary $arrivals] count earliest latest spread mean
puts [format "  %-52s %9d %8.3f %8.3f %7.3f %7.3f" "all registers" $count $earliest $latest $spread $mean]
puts $report [format "all registers\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $count $earliest $latest $spread $mean]
puts [format "insertion delay at %s: %.3f ns mean, %.3f ns latest" $corner $mean $latest]

# each memory clock pin against the registers' mean arrival; it must come
# early, from the free tree, and by less than the most that the plan allows
puts [format "  %-52s %9s %8s  %s" "memory clock pin" arrival advance branch]
set late {}
foreach entry [lsort -index 0 $memories] {
    lassign $entry name arrival branch
    set advance [expr {$mean - $arrival}]
    puts [format "  %-52s %9.3f %8.3f  %s" $name $arrival $advance $branch]
    puts $report [format "%s\t1\t%.4f\t%.4f\t0\t%.4f" $name $arrival $arrival $arrival]
    if {$branch ne "free" || $advance < 0 || $advance > $::env(ARRIVAL_ADVANCE_LIMIT)} {
        lappend late [format "%s %.3f ns from %s" $name $advance $branch]
    }
}
close $report
verdict "memory clock advance" [expr {![llength $late]}] \
    "[expr {[llength $memories] - [llength $late]}] of [llength $memories] within 0 to $::env(ARRIVAL_ADVANCE_LIMIT) ns from the free tree [join $late {, }]"

# the spread against the plan, or the open row that lists it
set listed ""
if {[file exists $::env(PENDING)]} {
    set file [open $::env(PENDING)]
    foreach line [split [read $file] \n] {
        if {[regexp {^clock_skew\s+(.*)$} $line -> reason]} {
            set listed $reason
        }
    }
    close $file
}
set detail [format "%.3f ns at %s against %.3f ns" $spread $corner $limit]
if {$spread <= $limit} {
    verdict "register clock spread" 1 $detail
} elseif {$listed ne ""} {
    puts "open  register clock spread: $detail, listed as clock_skew"
} else {
    verdict "register clock spread" 0 "$detail, not listed"
}

if {$failures} {
    puts "clock arrivals: $failures checks failed"
    exit 1
}
puts "clock arrivals: all checks passed"
