# each memory clock pin hangs on the input net of a leaf buffer near it, one
# buffer stage ahead of the registers, so that it arrives a little early, which
# helps the read path and the hold of the memory's inputs. Only leaves of the
# free tree qualify: the tree builder also builds gated branches, some of them
# from inverter pairs, whose nets stop with their gate or carry the inverted
# clock. With most registers behind gates, the free leaves near a memory can
# hang on nets high in the tree, so of the nearest few the one whose input
# arrives nearest the memory's aim is taken: the mean arrival of the free
# tree's registers less MEMORY_CLOCK_ADVANCE.
set block [ord::get_db_block]

# port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
proc free_clock_net {net} {
    set inverted 0
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[$driver getMTerm] getName] ni {X Y}} {
            return 0
        }
        if {[[$driver getMTerm] getName] eq "Y"} {
            set inverted [expr {!$inverted}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {!$inverted}]
}
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [$inst findITerm X] ne "NULL" &&
        [free_clock_net [[$inst findITerm A] getNet]]} {
        lappend leaves $inst
    }
}
utl::report "Clock: [llength $leaves] leaf buffers of the free tree"

set total 0.0
set count 0
foreach leaf $leaves {
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            set total [expr {$total + [get_property [get_pins [$leaf getName]/X] arrival_max_rise]}]
            incr count
        }
    }
}
set aim [expr {$total / $count - $::env(MEMORY_CLOCK_ADVANCE)}]
utl::report [format "Clock: %d free registers, memory clocks aimed at %.3f ns" $count $aim]
# a leaf's input net takes a memory only below the fanout limit
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set nearest 6
foreach entry $::memory_clock_pins {
    lassign $entry name net_name
    set pin [[$block findInst $name] findITerm A_CLK]
    set box [$pin getBBox]
    set candidates {}
    foreach leaf $leaves {
        set loads [expr {[llength [[[$leaf findITerm A] getNet] getITerms]] - 1}]
        if {$loads >= $fanout_limit} {
            continue
        }
        lassign [$leaf getLocation] x y
        lappend candidates [list [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}] $leaf]
    }
    if {![llength $candidates]} {
        utl::error FLW 921 "no leaf clock buffer for $name"
    }
    set best ""
    set best_arrival 0
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$nearest - 1}]] {
        set leaf [lindex $candidate 1]
        set arrival [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
        if {$best eq "" || abs($arrival - $aim) < abs($best_arrival - $aim)} {
            set best $leaf
            set best_arrival $arrival
        }
    }
    utl::report [format "Clock: %s on the input of %s, %.3f ns" $name [$best getName] $best_arrival]
    $pin connect [[$best findITerm A] getNet]
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
