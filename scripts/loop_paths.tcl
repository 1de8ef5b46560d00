set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

# the slow corner, as the cell library states its conditions
set library [lindex $::env(SLOW_LIB_FILES) 0]
set file [open $library]
set head [read $file 20000]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage] ||
    ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> temperature]} {
    error "[file tail $library] states no nominal voltage and temperature"
}
if {$voltage != $::env(LOOP_VOLTAGE) || $temperature != $::env(LOOP_TEMPERATURE)} {
    fail "corner: [file tail $library] is at $voltage V and $temperature C"
}

define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
read_db $::env(LOOP_LAYOUT)

# function mode, with every message of the reading kept
set ::clock_tree_built 1
sta::redirect_string_begin
set fault [catch {read_sdc $::env(LOOP_SDC)} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$fault} {
    error "[file tail $::env(LOOP_SDC)] stops: $message"
}
set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $text]
if {[llength $warnings]} {
    fail "constraints: [llength $warnings] warnings [lrange $warnings 0 2]"
}
set_propagated_clock [all_clocks]

# parasitics of the routed wires, extracted with the kit's rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LOOP_WORK)/loops.spef
read_spef $::env(LOOP_WORK)/loops.spef
file delete $::env(LOOP_WORK)/loops.spef

# the constraints as the timer holds them
write_sdc $::env(LOOP_WORK)/loops.sdc
set file [open $::env(LOOP_WORK)/loops.sdc]
set held [string map [list "\\\n" " "] [read $file]]
close $file
set settings [regexp -all -inline -line {^(?:create_clock|set_clock_uncertainty -setup|set_timing_derate|set_case_analysis) .*$} $held]
if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) } $held -> uncertainty]} {
    fail "constraints: no setup uncertainty"
    set uncertainty 0
}
if {![regexp -line {^set_timing_derate .*-late} $held] || ![regexp -line {^set_timing_derate .*-early} $held]} {
    fail "constraints: no early and late derates"
}

# An exception reaches the loops when each of its -from, -to and -through lists
# is absent, names the clock or names a loop register. An internal pin in a
# -through list counts as reaching them, since its place is not traced here.
set object {\[get_\w+ \{[^\}]*\}\]}
set value "(?:\\\[list(?:\\s*$object)+\\\]|$object)"
set loop_start {^u_array\.columns\[\d+\]\.cells\[\d+\]\.u_cell\.(acc|act_reg|weight_reg|first_reg)\M}
set loop_end {^u_array\.columns\[\d+\]\.cells\[\d+\]\.u_cell\.acc\M}
set exceptions {}
foreach line [split $held \n] {
    if {![regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\M} $line]} {
        continue
    }
    set line [regsub -all {\s+} $line " "]
    lappend exceptions $line
    set reaches 1
    foreach side {from to through} pattern [list $loop_start $loop_end {}] {
        set lists [regexp -all -inline -- "-(?:rise_|fall_)?$side\\s+$value" $line]
        if {![llength $lists]} {
            continue
        }
        set hit 0
        foreach {match kind name} [regexp -all -inline {\[get_(\w+) \{([^\}]*)\}\]} [join $lists]] {
            if {$kind eq "clocks" || ($kind ne "ports" && ($pattern eq "" || [regexp $pattern $name]))} {
                set hit 1
            }
        }
        set reaches [expr {$reaches && $hit}]
    }
    if {$reaches} {
        fail "exception: [string range $line 0 300]"
    }
}

# every accumulator bit of every cell, from each register group of that cell
set period [get_property [get_clocks clk] period]
set rows $::env(ARRAY_ROWS)
set columns $::env(LOOP_COLUMNS)
set cells {}
set checks 0
set table [open $::env(LOOP_WORK)/loops.tsv w]
puts $table "column\trow\tslack_ns\tstart_point\tend_point"
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set where "column $column row $row"
        set prefix "u_array.columns\\\[$column\\\].cells\\\[$row\\\].u_cell"
        set ends [get_pins -quiet -hierarchical "$prefix.acc\\\[*/D"]
        if {[llength $ends] != 24} {
            fail "$where: [llength $ends] accumulator bits, not 24"
            continue
        }
        set worst {}
        foreach group {act_reg weight_reg first_reg acc} {
            set starts [get_cells -quiet -hierarchical "$prefix.$group*" -filter is_sequential]
            if {![llength $starts]} {
                fail "$where: no $group registers"
                continue
            }
            set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 100 -endpoint_path_count 1]
            if {[llength $paths] != [llength $ends]} {
                fail "$where: $group reaches [llength $paths] of 24 accumulator bits with a setup check"
            }
            foreach path $paths {
                set end [get_full_name [get_property $path endpoint]]
                if {![$path is_check] || [$path check_role] ne "setup" || [$path is_path_delay]} {
                    fail "$where: $group to $end is no plain setup check"
                    continue
                }
                set cycle [expr {[$path target_clk_time] * 1e9}]
                set applied [expr {([$path target_clk_arrival] + [$path crpr] - [$path margin] - [$path data_required_time]) * 1e9}]
                if {abs($cycle - $period) > 1e-4 || [get_name [$path startpoint_clock]] ne [get_name [$path endpoint_clock]]} {
                    fail [format "%s: %s to %s is checked after %.3f ns, not one period" $where $group $end $cycle]
                }
                if {abs($applied - $uncertainty) > 1e-4} {
                    fail [format "%s: %s to %s has %.3f ns of uncertainty" $where $group $end $applied]
                }
                set slack [expr {[$path slack] * 1e9}]
                if {![llength $worst] || $slack < [lindex $worst 0]} {
                    set worst [list $slack $column $row [get_full_name [get_property $path startpoint]] $end]
                }
                incr checks
            }
        }
        if {[llength $worst]} {
            lappend cells $worst
            puts $table [format "%d\t%d\t%.3f\t%s\t%s" $column $row {*}[lmap index {0 3 4} {lindex $worst $index}]]
        }
    }
}
close $table

# no cell beyond the expected array
set registers [get_cells -quiet -hierarchical {u_array.columns*.cells*.u_cell.acc\[0\]*} -filter is_sequential]
if {[llength $registers] != $rows * $columns || [llength $cells] != $rows * $columns} {
    fail "cells: [llength $registers] in the layout and [llength $cells] timed, expected $rows x $columns"
}

# the record: conditions, checks, the worst cells and the best
set cells [lsort -real -index 0 $cells]
set listed [lrange $cells 0 [expr {$::env(LOOP_LISTED) - 1}]]
if {[llength $cells] > [llength $listed]} {
    lappend listed [lindex $cells end]
}
set lines [list [list rank column row "slack (ns)" "start point" "end point"]]
foreach cell $listed {
    lassign $cell slack column row start end
    lappend lines [list [expr {[lsearch -exact $cells $cell] + 1}] $column $row [format %+.3f $slack] "``$start``" "``$end``"]
}
set widths {}
foreach index {0 1 2 3 4 5} {
    lappend widths [tcl::mathfunc::max {*}[lmap line $lines {string length [lindex $line $index]}]]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

set title "Accumulate loops of run $::env(LOOP_RUN)"
set report [open $::env(LOOP_REPORT) w]
puts $report "$title\n[string repeat = [string length $title]]\n"
puts $report "Written by ``make loops`` (``scripts/loop_paths.tcl``) from the routed layout"
puts $report "of run $::env(LOOP_RUN), commit $::env(LOOP_COMMIT).\n"
puts $report "Timing is at the slow corner of ``[file rootname [file tail [lindex $::env(SLOW_LIB_FILES) 0]]]``"
puts $report "($voltage V, $temperature C), with parasitics extracted from the routed wires"
puts $report "with ``[file tail $::env(RCX_RULES)]``, in the function mode of"
puts $report "``$::env(LOOP_SDC)``. The timer holds these settings of it::\n"
foreach setting $settings {
    puts $report "    [regsub -all {\s+} $setting " "]"
}
puts $report ""
puts $report "Each of the [llength $cells] cells has 24 accumulator bits. Every bit has a setup check"
puts $report "from each of the cell's four register groups (activation, weight, first-tap"
puts $report "marker and accumulator), [regsub -all {\d(?=(\d{3})+$)} $checks {&,}] checks in all, against the next edge one"
puts $report [format "period of %.2f ns later, with %.3f ns of uncertainty. None is a path delay" $period $uncertainty]
if {[llength $exceptions]} {
    puts $report "or a multicycle path. None of the exceptions of the constraints names a loop"
    puts $report "register or the clock::\n"
    foreach exception $exceptions {
        puts $report "    $exception"
    }
    puts $report ""
} else {
    puts $report "or a multicycle path, and the constraints hold no exception.\n"
}
puts $report "The worst $::env(LOOP_LISTED) cells and the best, by their worst path:\n"
puts $report $rule
foreach line $lines {
    set text {}
    foreach field $line width $widths {
        lappend text [format "%-*s" $width $field]
    }
    puts $report [string trimright [join $text "  "]]
    if {$line eq [lindex $lines 0]} {
        puts $report $rule
    }
}
puts $report "$rule\n"
lassign [lindex $cells 0] slack column row
puts $report [format "The worst slack is %+.3f ns, in column %d, row %d." $slack $column $row]
close $report

if {$failures} {
    puts "loops: $failures checks failed"
    exit 1
}
puts [format "loops: %d cells, worst slack %.3f ns (column %d, row %d), best %.3f ns (column %d, row %d)" \
    [llength $cells] {*}[lrange [lindex $cells 0] 0 2] {*}[lrange [lindex $cells end] 0 2]]
