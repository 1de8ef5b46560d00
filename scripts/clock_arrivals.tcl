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

# parasitics from the routed wires with the kit's extraction rules, or
# estimated from the placement before routing
if {[info exists ::env(ARRIVAL_ESTIMATE)]} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(ARRIVAL_WORK) $corner.spef]
    write_spef $spef
    read_spef $spef
}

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

# each memory's lead on its own output registers, after the derates that
# setup applies: the early one on the registers' branch and the late one on
# the memory's, both below the last cell that the two branches share
proc clock_input {inst} {
    foreach pin {CLK A} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}
proc cells_above {iterm} {
    set cells {}
    while {$iterm ne ""} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        lappend cells [list [$inst getName] "[$inst getName]/[[$driver getMTerm] getName]"]
        set iterm [clock_input $inst]
    }
    return $cells
}
lassign $::env(ARRIVAL_DERATES) early_derate late_derate
set lead_least ""
if {$corner eq $::env(ARRIVAL_LEAD_CORNER)} {
    set lead_least $::env(ARRIVAL_LEAD_LEAST)
}
puts [format "memory clock lead on its own output registers at %s, derates %s early and %s late (ns)" \
    $corner $early_derate $late_derate]
puts [format "  %-28s %8s %8s %8s %8s %8s  %s" memory clock outputs shared lead derated "shared cell"]
set short {}
foreach entry [lsort -index 0 $memories] {
    lassign $entry name arrival branch
    set wrapper [string range $name 0 [expr {[string first .u_macro/ $name] - 1}]]
    set earliest ""
    foreach inst [$block getInsts] {
        if {[string match "$wrapper.output_reg*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            set output_arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
            if {$earliest eq "" || $output_arrival < [lindex $earliest 1]} {
                set earliest [list $inst $output_arrival]
            }
        }
    }
    if {$earliest eq ""} {
        verdict "memory clock lead $name" 0 "no output register of $wrapper"
        continue
    }
    lassign $earliest output_inst output_arrival
    set memory_cells {}
    foreach cell [cells_above [[$block findInst [string range $name 0 end-6]] findITerm A_CLK]] {
        lappend memory_cells [lindex $cell 0]
    }
    set shared ""
    foreach cell [cells_above [$output_inst findITerm CLK]] {
        if {[lindex $cell 0] in $memory_cells} {
            set shared $cell
            break
        }
    }
    if {$shared eq ""} {
        verdict "memory clock lead $name" 0 "the clock of $name shares no cell with its output registers"
        continue
    }
    set shared_arrival [get_property [get_pins [lindex $shared 1]] arrival_max_rise]
    set lead [expr {$output_arrival - $arrival}]
    set derated [expr {$early_derate * ($output_arrival - $shared_arrival) - $late_derate * ($arrival - $shared_arrival)}]
    puts [format "  %-28s %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $wrapper $arrival $output_arrival $shared_arrival \
        $lead $derated [lindex $shared 0]]
    puts $report [format "lead %s\t1\t%.4f\t%.4f\t%.4f\t%.4f" $wrapper $arrival $output_arrival $lead $derated]
    if {$lead_least ne "" && $derated < $lead_least} {
        lappend short [format "%s %.3f ns" $wrapper $derated]
    }
}
if {$lead_least ne ""} {
    verdict "memory clock lead" [expr {![llength $short]}] \
        "[expr {[llength $memories] - [llength $short]}] of [llength $memories] lead their output registers by at least $lead_least ns after derates [join $short {, }]"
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
