# leaf buffers of the clock tree, each with the register clock pins it drives
proc clock_leaves {sizes} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
                lappend sinks "[[$iterm getInst] getName]/CLK"
            }
        }
        if {$driver ne "" && [llength $sinks] && [lsearch -exact $sizes [[$driver getMaster] getName]] >= 0} {
            lappend leaves [list [$driver getName] $sinks]
        }
    }
    return $leaves
}

proc leaf_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
    }
    return [lsort -real $arrivals]
}

# The leaves at either end of the registers' arrival range are sized one step
# towards the middle, together with the other leaves of their parent net that
# lie beyond the same end, since a change moves every leaf on that net through
# the parent's load. A change stands only if it pulls that end of the group in
# and keeps the group's other end within the registers' range.
proc trim_clock_leaves {sizes passes share max_slew} {
    set leaves [clock_leaves $sizes]
    set groups {}
    foreach leaf $leaves {
        lassign $leaf name pins
        set input [[[ord::get_db_block] findInst $name] findITerm A]
        dict lappend groups [[$input getNet] getName] $leaf
    }

    for {set pass 1} {$pass <= $passes} {incr pass} {
        set all {}
        foreach leaf $leaves {
            set all [concat $all [leaf_arrivals [lindex $leaf 1]]]
        }
        set all [lsort -real $all]
        set count [llength $all]
        set earliest [lindex $all 0]
        set latest [lindex $all end]
        set low [lindex $all [expr {int($count * $share)}]]
        set high [lindex $all [expr {int($count * (1 - $share))}]]
        utl::report [format "Clock trim: pass %d, registers %.3f to %.3f ns, trimming below %.3f and above %.3f ns" \
            $pass $earliest $latest $low $high]

        set changed 0
        dict for {parent members} $groups {
            set pins {}
            foreach leaf $members {
                set pins [concat $pins [lindex $leaf 1]]
            }
            foreach {end step} {late 1 early -1} {
                set before [leaf_arrivals $pins]
                set chosen {}
                foreach leaf $members {
                    lassign $leaf name leaf_pins
                    set arrivals [leaf_arrivals $leaf_pins]
                    if {($end eq "late" && [lindex $arrivals end] > $high) ||
                        ($end eq "early" && [lindex $arrivals 0] < $low)} {
                        set cell [get_cells $name]
                        set original [get_property [get_property $cell liberty_cell] name]
                        set index [expr {[lsearch -exact $sizes $original] + $step}]
                        if {$index >= 0 && $index < [llength $sizes]} {
                            lappend chosen [list $cell $original [lindex $sizes $index] $name]
                        }
                    }
                }
                if {![llength $chosen]} {
                    continue
                }
                foreach entry $chosen {
                    replace_cell [lindex $entry 0] [lindex $entry 2]
                }
                set after [leaf_arrivals $pins]
                set slew 0.0
                foreach entry $chosen {
                    set slew [expr {max($slew, [get_property [get_pins [lindex $entry 3]/X] slew_max])}]
                }
                if {$end eq "late"} {
                    set better [expr {[lindex $after end] < [lindex $before end] - 0.001 && [lindex $after 0] >= $earliest}]
                } else {
                    set better [expr {[lindex $after 0] > [lindex $before 0] + 0.001 && [lindex $after end] <= $latest}]
                }
                if {$better && $slew <= $max_slew} {
                    incr changed [llength $chosen]
                } else {
                    foreach entry $chosen {
                        replace_cell [lindex $entry 0] [lindex $entry 1]
                    }
                }
            }
        }
        utl::report "Clock trim: pass $pass, $changed leaf buffers resized"
        if {!$changed} {
            break
        }
    }
}
