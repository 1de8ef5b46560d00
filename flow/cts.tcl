# each memory clock pin hangs on the input net of the leaf buffer nearest to it,
# one buffer stage ahead of the registers, so that it arrives a little early,
# which helps the read path and the hold of the memory's inputs. Only leaves of
# the free tree qualify: the tree builder also builds gated branches, some of
# them from inverter pairs, whose nets stop with their gate or carry the
# inverted clock.
set block [ord::get_db_block]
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
# a leaf's input net takes a memory only below the fanout limit
set fanout_limit $::env(CTS_CLUSTER_SIZE)
foreach entry $::memory_clock_pins {
    lassign $entry name net_name
    set pin [[$block findInst $name] findITerm A_CLK]
    set box [$pin getBBox]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        set loads [expr {[llength [[[$leaf findITerm A] getNet] getITerms]] - 1}]
        if {$loads >= $fanout_limit} {
            continue
        }
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 921 "no leaf clock buffer for $name"
    }
    $pin connect [[$best findITerm A] getNet]
}

# port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
