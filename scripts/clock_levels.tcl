set corner $::env(LEVELS_CORNER)
set gate_master $::env(LEVELS_GATE_CELL)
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

foreach library $::env(LEVELS_LIBRARIES) {
    read_liberty $library
}
read_db $::env(LEVELS_LAYOUT)

# estimated wires before routing, extracted ones after
if {[info exists ::env(LEVELS_ESTIMATE)]} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(LEVELS_WORK) $corner.spef]
    write_spef $spef
    read_spef $spef
}

set ::clock_tree_built 1
read_sdc $::env(LEVELS_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc escaped {name} {
    return [string map {[ \[ ] \]} $name]
}

# arrival of the edge that reaches the registers as a rising one
proc arrival {pin inverted} {
    set edge [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
    set value [get_property [get_pins [escaped $pin]] $edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc net_length {net} {
    global microns
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $microns}]
}

proc sequential {master} {
    set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    return [expr {$lib_cell ne "" && [get_property $lib_cell is_sequential]}]
}

# walk from the clock port
set port [$block findBTerm $::env(LEVELS_CLOCK_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict "clock port" 0 "no net on $::env(LEVELS_CLOCK_PORT)"
    exit 1
}
set root_arrival [get_property [get_ports $::env(LEVELS_CLOCK_PORT)] arrival_max_rise]
set queue [list [list [$port getNet] 0 0 ""]]
set cells {}
set registers {}
set memories {}
set strangers {}
set diodes 0
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level inverted parent
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$inst getName]
        set pin "$name/[[$iterm getMTerm] getName]"
        if {[$master isBlock]} {
            lappend memories [list $pin $level $parent [arrival $pin $inverted]]
            continue
        }
        if {[$master getName] ne $gate_master && [sequential $master]} {
            lappend registers [list $pin $level $parent [arrival $pin $inverted]]
            continue
        }
        set outputs {}
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend outputs $other
            }
        }
        # antenna diodes load the net and pass nothing on
        set drives 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} {
                incr drives
            }
        }
        if {!$drives} {
            incr diodes
            continue
        }
        set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        set turns [expr {$lib_cell ne "" && [get_property $lib_cell is_inverter]}]
        if {[llength $outputs] != 1 || ($lib_cell eq "") || \
                !($turns || [get_property $lib_cell is_buffer] || [$master getName] eq $gate_master)} {
            lappend strangers "$pin [$master getName]"
            continue
        }
        set output [lindex $outputs 0]
        set out_pin "$name/[[$output getMTerm] getName]"
        set out_inverted [expr {$inverted ^ $turns}]
        set depth [expr {$level + 1}]
        set out_net [$output getNet]
        dict set cells $name [dict create level $depth parent $parent master [$master getName] \
            area [expr {[$master getWidth] * [$master getHeight] / double($microns * $microns)}] \
            in [arrival $pin $inverted] out [arrival $out_pin $out_inverted] \
            fanout [expr {[llength [$out_net getITerms]] - 1}] length [net_length $out_net] \
            gate [expr {[$master getName] eq $gate_master}]]
        lappend queue [list $out_net $depth $out_inverted $name]
    }
}

# every register and memory of the block on the walk
set clocked 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    } elseif {[$master getName] ne $gate_master && [$inst findITerm CLK] ne "NULL" && [sequential $master]} {
        incr clocked
    }
}
set timeless 0
foreach entry [concat $registers $memories] {
    if {[lindex $entry 3] eq ""} {
        incr timeless
    }
}
dict for {name cell} $cells {
    if {[dict get $cell in] eq "" || [dict get $cell out] eq ""} {
        incr timeless
    }
}
# before the memory clocks join the tree they stand apart on purpose
if {[info exists ::env(LEVELS_MEMORIES_APART)]} {
    set macros [llength $memories]
}
verdict "clock walk" [expr {[llength $registers] == $clocked && [llength $memories] == $macros && !$timeless && ![llength $strangers]}] \
    "[llength $registers] of $clocked registers, [llength $memories] of $macros memories, [dict size $cells] clock cells, $diodes diodes, $timeless pins without an arrival, [llength $strangers] other cells [lrange $strangers 0 4]"
if {$failures} {
    exit 1
}

# cells by level
set deepest 0
dict for {name cell} $cells {
    set level [dict get $cell level]
    set deepest [expr {max($deepest, $level)}]
    lappend by_level($level) $name
}
proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set table [open [file join $::env(LEVELS_WORK) $corner.levels.tsv] w]
puts $table "level\tcells\tgates\tarea_um2\tfanout\tlength_um\tinput_ns\toutput_ns\tcell_ns\twire_ns\tmasters"
puts [format "clock cells by level at %s without derates (ns, um)" $corner]
puts [format "  %5s %6s %5s %9s %6s %9s %8s %8s %7s %7s  %s" \
    level cells gates area fanout length input output cell wire masters]
for {set level 1} {$level <= $deepest} {incr level} {
    set area 0.0
    set gates 0
    set fanouts {}
    set lengths {}
    set inputs {}
    set outputs {}
    set delays {}
    set wires {}
    array unset kinds
    foreach name $by_level($level) {
        set cell [dict get $cells $name]
        set area [expr {$area + [dict get $cell area]}]
        incr gates [dict get $cell gate]
        lappend fanouts [dict get $cell fanout]
        lappend lengths [dict get $cell length]
        lappend inputs [dict get $cell in]
        lappend outputs [dict get $cell out]
        lappend delays [expr {[dict get $cell out] - [dict get $cell in]}]
        set parent [dict get $cell parent]
        set above [expr {$parent eq "" ? $root_arrival : [dict get $cells $parent out]}]
        lappend wires [expr {[dict get $cell in] - $above}]
        incr kinds([string map {sg13g2_ {}} [dict get $cell master]])
    }
    set masters {}
    foreach kind [lsort -dictionary [array names kinds]] {
        lappend masters "$kind:$kinds($kind)"
    }
    set row [list $level [llength $by_level($level)] $gates [format %.1f $area] [format %.2f [mean $fanouts]] \
        [format %.1f [tcl::mathop::+ {*}$lengths]] [format %.4f [mean $inputs]] [format %.4f [mean $outputs]] \
        [format %.4f [mean $delays]] [format %.4f [mean $wires]] [join $masters " "]]
    puts $table [join $row \t]
    puts [format "  %5d %6d %5d %9.1f %6.2f %9.1f %8.3f %8.3f %7.3f %7.3f  %s" $level [llength $by_level($level)] \
        $gates $area [mean $fanouts] [tcl::mathop::+ {*}$lengths] [mean $inputs] [mean $outputs] [mean $delays] \
        [mean $wires] [join $masters " "]]
}
close $table

# each register's arrival split into the wire into and the delay of each
# cell above it, summed by level over all registers, so that the levels add up
# to the mean insertion
set count [llength $registers]
set leaf_wire 0.0
set insertion 0.0
foreach entry $registers {
    lassign $entry pin level parent reached
    set insertion [expr {$insertion + $reached}]
    lappend by_depth($level) $reached
    set above [expr {$parent eq "" ? $root_arrival : [dict get $cells $parent out]}]
    set leaf_wire [expr {$leaf_wire + $reached - $above}]
    set name $parent
    while {$name ne ""} {
        set cell [dict get $cells $name]
        set depth [dict get $cell level]
        set parent [dict get $cell parent]
        set above [expr {$parent eq "" ? $root_arrival : [dict get $cells $parent out]}]
        if {![info exists cell_share($depth)]} {
            set cell_share($depth) 0.0
            set wire_share($depth) 0.0
        }
        set cell_share($depth) [expr {$cell_share($depth) + [dict get $cell out] - [dict get $cell in]}]
        set wire_share($depth) [expr {$wire_share($depth) + [dict get $cell in] - $above}]
        set name $parent
    }
}
set mean_insertion [expr {$insertion / $count}]

set table [open [file join $::env(LEVELS_WORK) $corner.shares.tsv] w]
puts $table "level\twire_ns\tcell_ns\tsum_ns"
puts [format "mean register insertion at %s by level: wire into and delay of the level's cell (ns)" $corner]
puts [format "  %5s %7s %7s %7s %7s" level wire cell sum running]
set running $root_arrival
puts [format "  %5s %7s %7s %7.4f %7.4f" port "" "" $root_arrival $running]
for {set level 1} {$level <= $deepest} {incr level} {
    set wire [expr {[info exists wire_share($level)] ? $wire_share($level) / $count : 0.0}]
    set delay [expr {[info exists cell_share($level)] ? $cell_share($level) / $count : 0.0}]
    set running [expr {$running + $wire + $delay}]
    puts $table [format "%d\t%.4f\t%.4f\t%.4f" $level $wire $delay [expr {$wire + $delay}]]
    puts [format "  %5d %7.4f %7.4f %7.4f %7.4f" $level $wire $delay [expr {$wire + $delay}] $running]
}
set running [expr {$running + $leaf_wire / $count}]
puts $table [format "register\t%.4f\t0\t%.4f" [expr {$leaf_wire / $count}] [expr {$leaf_wire / $count}]]
puts [format "  %5s %7.4f %7s %7.4f %7.4f" register [expr {$leaf_wire / $count}] "" [expr {$leaf_wire / $count}] $running]
close $table
set cell_total 0.0
set wire_total [expr {$leaf_wire / $count}]
foreach level [array names cell_share] {
    set cell_total [expr {$cell_total + $cell_share($level) / $count}]
    set wire_total [expr {$wire_total + $wire_share($level) / $count}]
}
puts [format "mean register insertion at %s: %.4f ns in cells, %.4f ns in wires" $corner $cell_total $wire_total]
verdict "level shares" [expr {abs($running - $mean_insertion) < 0.0005}] \
    [format "levels add to %.4f ns, mean register arrival %.4f ns" $running $mean_insertion]

# registers by the number of cells above them
set table [open [file join $::env(LEVELS_WORK) $corner.depths.tsv] w]
puts $table "cells_above\tregisters\tearliest_ns\tlatest_ns\tmean_ns"
puts [format "registers by cells above them at %s (ns)" $corner]
puts [format "  %6s %9s %8s %8s %8s" cells registers earliest latest mean]
foreach level [lsort -integer [array names by_depth]] {
    set values [lsort -real $by_depth($level)]
    puts $table [format "%d\t%d\t%.4f\t%.4f\t%.4f" $level [llength $values] [lindex $values 0] [lindex $values end] [mean $values]]
    puts [format "  %6d %9d %8.3f %8.3f %8.3f" $level [llength $values] [lindex $values 0] [lindex $values end] [mean $values]]
}
close $table

# clock gates: where they stand and what hangs below them
set gate_levels {}
set gate_inputs {}
set gate_delays {}
dict for {name cell} $cells {
    if {[dict get $cell gate]} {
        lappend gate_levels [dict get $cell level]
        lappend gate_inputs [dict get $cell in]
        lappend gate_delays [expr {[dict get $cell out] - [dict get $cell in]}]
    }
}
set gated 0
set below_gates {}
set trunk {}
set through_gate {}
set under_gate {}
set free {}
foreach entry $registers {
    lassign $entry pin level parent reached
    set steps 0
    set name $parent
    while {$name ne ""} {
        if {[dict get $cells $name gate]} {
            incr gated
            lappend below_gates $steps
            lappend trunk [dict get $cells $name in]
            lappend through_gate [expr {[dict get $cells $name out] - [dict get $cells $name in]}]
            lappend under_gate [expr {$reached - [dict get $cells $name out]}]
            break
        }
        incr steps
        set name [dict get $cells $name parent]
    }
    if {$name eq ""} {
        lappend free $reached
    }
}
set gate_levels [lsort -integer $gate_levels]
puts [format "clock gates at %s: %d at levels %d to %d (mean %.2f), clock input %.3f ns mean, gate delay %.3f ns mean" \
    $corner [llength $gate_levels] [lindex $gate_levels 0] [lindex $gate_levels end] [mean $gate_levels] \
    [mean $gate_inputs] [mean $gate_delays]]
puts [format "registers behind a gate at %s: %d of %d, %.2f cells between gate and register on average" \
    $corner $gated $count [mean $below_gates]]
puts [format "gated registers at %s: %.3f ns to the gate, %.3f ns through it, %.3f ns below it; free registers %.3f ns" \
    $corner [mean $trunk] [mean $through_gate] [mean $under_gate] [mean $free]]

# cells by the name that their maker gave them
set table [open [file join $::env(LEVELS_WORK) $corner.kinds.tsv] w]
puts $table "kind\tmaster\tcells\tarea_um2"
array unset kinds
dict for {name cell} $cells {
    regsub -all {\d+} $name N kind
    regsub -all {\\?\[N\\?\]} $kind {} kind
    if {[dict get $cell gate]} {
        set kind "clock gate"
    }
    set key [list $kind [dict get $cell master]]
    if {![info exists kinds($key)]} {
        set kinds($key) {0 0.0}
    }
    lassign $kinds($key) cells_of area_of
    set kinds($key) [list [incr cells_of] [expr {$area_of + [dict get $cell area]}]]
}
puts [format "clock cells by name and master at %s" $corner]
set total_cells 0
set total_area 0.0
set buffer_cells 0
set buffer_area 0.0
foreach key [lsort -dictionary [array names kinds]] {
    lassign $key kind master
    lassign $kinds($key) cells_of area_of
    puts $table [format "%s\t%s\t%d\t%.1f" $kind $master $cells_of $area_of]
    puts [format "  %-40s %-16s %6d %9.1f" $kind $master $cells_of $area_of]
    incr total_cells $cells_of
    set total_area [expr {$total_area + $area_of}]
    if {$master ne $gate_master} {
        incr buffer_cells $cells_of
        set buffer_area [expr {$buffer_area + $area_of}]
    }
}
close $table
set total_length 0.0
dict for {name cell} $cells {
    set total_length [expr {$total_length + [dict get $cell length]}]
}
set total_length [expr {$total_length + [net_length [$port getNet]]}]
puts [format "clock network at %s: %d buffers and inverters of %.1f um2, %d cells in all of %.1f um2, %.0f um of net span, %d levels" \
    $corner $buffer_cells $buffer_area $total_cells $total_area $total_length $deepest]
puts [format "insertion delay at %s: %.3f ns mean over %d registers" $corner $mean_insertion $count]

# the way down to chosen registers, by a pattern on the instance name
if {[info exists ::env(LEVELS_PATHS)]} {
    foreach pattern $::env(LEVELS_PATHS) {
        set found ""
        foreach entry [concat $registers $memories] {
            if {[string match $pattern [lindex $entry 0]]} {
                set found $entry
                break
            }
        }
        if {$found eq ""} {
            verdict "path $pattern" 0 "no clocked pin matches"
            continue
        }
        lassign $found pin level parent reached
        set way {}
        set name $parent
        while {$name ne ""} {
            set way [linsert $way 0 $name]
            set name [dict get $cells $name parent]
        }
        puts [format "clock path to %s at %s (ns, um)" $pin $corner]
        foreach name $way {
            set cell [dict get $cells $name]
            puts [format "  %2d %-44s %-16s %4d %8.1f %7.3f %7.3f" [dict get $cell level] $name \
                [dict get $cell master] [dict get $cell fanout] [dict get $cell length] [dict get $cell in] [dict get $cell out]]
        }
        puts [format "  %2s %-44s %-16s %4s %8s %7s %7.3f" "" $pin "" "" "" "" $reached]
    }
}

# memory clock pins
puts [format "memory clock pins at %s (ns)" $corner]
foreach entry [lsort -index 0 $memories] {
    lassign $entry pin level parent reached
    puts [format "  %-36s %3d cells above %8.3f  %s" $pin $level $reached $parent]
}

if {$failures} {
    puts "clock levels: $failures checks failed"
    exit 1
}
puts "clock levels: all checks passed"
