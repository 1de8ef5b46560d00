# the next size of a clock buffer or inverter within its own family, or
# nothing at either end or for another cell; step 0 tests membership
proc size_step {families master step} {
    foreach family $families {
        set index [lsearch -exact $family $master]
        if {$index >= 0} {
            return [lindex $family [expr {$index + $step}]]
        }
    }
    return ""
}

# leaf buffers and inverters of the clock tree, each with the register clock
# pins it drives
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
        if {$driver ne "" && [llength $sinks] && [size_step $sizes [[$driver getMaster] getName] 0] ne ""} {
            lappend leaves [list [$driver getName] $sinks]
        }
    }
    return $leaves
}

# earliest and latest arrival over all the registers below the leaves
proc register_range {pins} {
    set arrivals [leaf_arrivals $pins]
    return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# the largest transition at the loads of a cell's output net
proc load_slew {cell} {
    set output [get_pins -of_objects $cell -filter direction==output]
    set slew 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter direction==input] {
        set slew [expr {max($slew, [get_property $load slew_max])}]
    }
    return $slew
}

proc leaf_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
    }
    return [lsort -real $arrivals]
}

# register clock pins behind the clock gates that a cell's output net drives
proc gated_registers {name} {
    set pins {}
    foreach output [[[ord::get_db_block] findInst $name] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            set gated [[$iterm getInst] findITerm GCLK]
            if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
                continue
            }
            foreach sink [[$gated getNet] getITerms] {
                if {[[$sink getMTerm] getName] eq "CLK" && [[$sink getInst] findITerm GCLK] eq "NULL"} {
                    lappend pins "[[$sink getInst] getName]/CLK"
                }
            }
        }
    }
    return $pins
}

# The leaves at either end of the registers' arrival range are sized one step
# towards the middle, together with the other leaves of their parent net that
# lie beyond the same end, since a change moves every leaf on that net through
# the parent's load. A change stands only if it pulls that end of the group in
# and does not widen the registers' whole range. A leaf counts the registers
# behind the clock gates on its net too: a leaf that reached four spare sets'
# gates over about 550 um of wire brought their flops 15 ps after every other
# register (run r69), and the spread counts them.
proc trim_clock_leaves {sizes passes share max_slew} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver ""
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
                lappend pins "[[$iterm getInst] getName]/CLK"
            }
        }
        if {$driver eq "" || [size_step $sizes [[$driver getMaster] getName] 0] eq ""} {
            continue
        }
        set pins [concat $pins [gated_registers [$driver getName]]]
        if {[llength $pins]} {
            lappend leaves [list [$driver getName] $pins]
        }
    }
    set registers {}
    foreach leaf $leaves {
        lappend registers {*}[lindex $leaf 1]
    }
    set groups {}
    foreach leaf $leaves {
        lassign $leaf name pins
        set input [[[ord::get_db_block] findInst $name] findITerm A]
        dict lappend groups [[$input getNet] getName] $leaf
    }

    for {set pass 1} {$pass <= $passes} {incr pass} {
        set all [leaf_arrivals $registers]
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
                        set resized [size_step $sizes $original $step]
                        if {$resized ne ""} {
                            lappend chosen [list $cell $original $resized $name]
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
                    set slew [expr {max($slew, [load_slew [lindex $entry 0]])}]
                }
                if {$end eq "late"} {
                    set better [expr {[lindex $after end] < [lindex $before end] - 0.001}]
                } else {
                    set better [expr {[lindex $after 0] > [lindex $before 0] + 0.001}]
                }
                if {$better && $slew <= $max_slew} {
                    lassign [register_range $registers] first last
                    set better [expr {$last - $first <= $latest - $earliest}]
                }
                if {$better && $slew <= $max_slew} {
                    incr changed [llength $chosen]
                    set earliest $first
                    set latest $last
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

# buffers and inverters above the leaves, each with its input net and the register clock pins
# of its whole subtree; the walk up stops at a clock gate, an inverter or the port
proc clock_branches {sizes leaves} {
    set block [ord::get_db_block]
    set branches {}
    foreach leaf $leaves {
        lassign $leaf name pins
        set inst [$block findInst $name]
        while {true} {
            set net [[$inst findITerm A] getNet]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [size_step $sizes [[$driver getMaster] getName] 0] eq ""} {
                break
            }
            set inst $driver
            set name [$inst getName]
            if {![dict exists $branches $name]} {
                set input [[[$inst findITerm A] getNet] getName]
                dict set branches $name [list $input {}]
            }
            dict set branches $name [list [lindex [dict get $branches $name] 0] \
                [concat [lindex [dict get $branches $name] 1] $pins]]
        }
    }
    return $branches
}

# The branches whose whole subtree lies on one side of the registers' median
# and reaches beyond the trimmed share at that end are sized one step towards
# the middle, together with the other such branches on their parent net.
# Resizing leaves alone cannot move these subtrees, because each larger leaf
# loads the branch buffer above it. A change stands only if it pulls in that
# end of everything on the parent net and does not widen the registers' whole
# range.
proc trim_clock_branches {sizes passes share max_slew} {
    set leaves [clock_leaves $sizes]
    set branches [clock_branches $sizes $leaves]
    set registers {}
    foreach leaf $leaves {
        lappend registers {*}[lindex $leaf 1]
    }
    set groups {}
    set below {}
    dict for {name entry} $branches {
        lassign $entry input pins
        dict lappend groups $input $name
        dict lappend below $input $pins
    }
    foreach leaf $leaves {
        set input [[[ord::get_db_block] findInst [lindex $leaf 0]] findITerm A]
        dict lappend below [[$input getNet] getName] [lindex $leaf 1]
    }

    for {set pass 1} {$pass <= $passes} {incr pass} {
        set all [leaf_arrivals $registers]
        set count [llength $all]
        set earliest [lindex $all 0]
        set latest [lindex $all end]
        set median [lindex $all [expr {$count / 2}]]
        set low [lindex $all [expr {int($count * $share)}]]
        set high [lindex $all [expr {int($count * (1 - $share))}]]
        utl::report [format "Clock branch trim: pass %d, registers %.3f to %.3f ns, median %.3f ns" \
            $pass $earliest $latest $median]

        set changed 0
        dict for {parent members} $groups {
            set pins [concat {*}[dict get $below $parent]]
            foreach {end step} {late 1 early -1} {
                set chosen {}
                foreach name $members {
                    set arrivals [leaf_arrivals [lindex [dict get $branches $name] 1]]
                    if {($end eq "late" && [lindex $arrivals 0] > $median && [lindex $arrivals end] > $high) ||
                        ($end eq "early" && [lindex $arrivals end] < $median && [lindex $arrivals 0] < $low)} {
                        set cell [get_cells $name]
                        set original [get_property [get_property $cell liberty_cell] name]
                        set resized [size_step $sizes $original $step]
                        if {$resized ne ""} {
                            lappend chosen [list $cell $original $resized $name]
                        }
                    }
                }
                if {![llength $chosen]} {
                    continue
                }
                set before [leaf_arrivals $pins]
                foreach entry $chosen {
                    replace_cell [lindex $entry 0] [lindex $entry 2]
                }
                set after [leaf_arrivals $pins]
                set slew 0.0
                foreach entry $chosen {
                    set slew [expr {max($slew, [load_slew [lindex $entry 0]])}]
                }
                if {$end eq "late"} {
                    set better [expr {[lindex $after end] < [lindex $before end] - 0.001}]
                } else {
                    set better [expr {[lindex $after 0] > [lindex $before 0] + 0.001}]
                }
                if {$better && $slew <= $max_slew} {
                    lassign [register_range $registers] first last
                    set better [expr {$last - $first <= $latest - $earliest}]
                }
                if {$better && $slew <= $max_slew} {
                    incr changed [llength $chosen]
                    set earliest $first
                    set latest $last
                } else {
                    foreach entry $chosen {
                        replace_cell [lindex $entry 0] [lindex $entry 1]
                    }
                }
            }
        }
        utl::report "Clock branch trim: pass $pass, $changed branch buffers resized"
        if {!$changed} {
            break
        }
    }
}

# the register clock pins below a clock net, through the tree's buffers and
# inverters and through clock gates
proc registers_below {net sizes} {
    global registers_below_net
    set name [$net getName]
    if {[info exists registers_below_net($name)]} {
        return $registers_below_net($name)
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set term [[$iterm getMTerm] getName]
        if {[size_step $sizes [[$inst getMaster] getName] 0] ne ""} {
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm Y]
            }
            if {[$output getNet] ne "NULL"} {
                lappend pins {*}[registers_below [$output getNet] $sizes]
            }
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$term eq "CLK" && $gated ne "NULL"} {
                lappend pins {*}[registers_below $gated $sizes]
            }
        } elseif {$term eq "CLK"} {
            lappend pins "[$inst getName]/CLK"
        }
    }
    set registers_below_net($name) $pins
    return $pins
}

# The tree builder meets a tight skew bound with large cells: at 0.08 ns it
# built 248 sg13g2_buf_16 above the leaves and 975 sg13g2_buf_8 leaves, most of
# them driving eight registers (run r58), and the clock network drew 27.38 mW
# against 22.19 mW in release 1.3. Each tree cell is sized one step down, the
# leaves first and the largest first, where the registers below its parent net
# stay within the window and the cell's loads within their slew limit; a smaller
# cell delays its own registers and speeds up its siblings, and nothing outside
# its parent net moves. Once the tree is built, the window starts at the
# earliest register and spans the larger of the tree's own range and the given
# spread. On a routed tree, with an aim, it ends at the latest register and
# spans the aim, and registers already below it may move later but not
# earlier. The memories' branch buffers are left alone, since their leads are
# set after this.
proc recover_clock_power {sizes leaf_slew tree_slew spread passes {aim ""}} {
    global registers_below_net
    array unset registers_below_net
    set block [ord::get_db_block]
    set leaves [clock_leaves $sizes]
    set registers {}
    set leaf_names {}
    foreach leaf $leaves {
        lappend registers {*}[lindex $leaf 1]
        dict set leaf_names [lindex $leaf 0] 1
    }
    set all [leaf_arrivals $registers]
    if {$aim eq ""} {
        set low [lindex $all 0]
        set high [expr {max([lindex $all end], $low + $spread)}]
    } else {
        set high [lindex $all end]
        set low [expr {$high - $aim}]
    }
    utl::report [format "Clock power: registers %.3f to %.3f ns, kept within %.3f to %.3f ns" \
        [lindex $all 0] [lindex $all end] $low $high]

    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[size_step $sizes [$master getName] 0] eq "" || [string match memory_clock* [$inst getName]]} {
            continue
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set level [expr {[dict exists $leaf_names [$inst getName]] ? 0 : 1}]
        lappend cells [list [$inst getName] $level [$master getWidth]]
    }
    set cells [lsort -integer -decreasing -index 2 $cells]
    set cells [lsort -integer -index 1 $cells]

    for {set pass 1} {$pass <= $passes} {incr pass} {
        set changed 0
        set slew_held 0
        set window_held 0
        foreach entry $cells {
            lassign $entry name level
            set inst [$block findInst $name]
            set original [[$inst getMaster] getName]
            set smaller [size_step $sizes $original -1]
            if {$smaller eq ""} {
                continue
            }
            set pins [registers_below [[$inst findITerm A] getNet] $sizes]
            if {![llength $pins]} {
                continue
            }
            set cell [get_cells [string map {[ \\[ ] \\]} $name]]
            set before [lindex [leaf_arrivals $pins] 0]
            replace_cell $cell $smaller
            set limit [expr {$level == 0 ? $leaf_slew : $tree_slew}]
            if {[load_slew $cell] > $limit} {
                incr slew_held
                replace_cell $cell $original
                continue
            }
            set after [leaf_arrivals $pins]
            if {[lindex $after 0] < min($low, $before) || [lindex $after end] > $high} {
                incr window_held
                replace_cell $cell $original
                continue
            }
            incr changed
        }
        set all [leaf_arrivals $registers]
        utl::report [format "Clock power: pass %d, %d tree cells sized down, %d held by slew, %d by the window, registers %.3f to %.3f ns" \
            $pass $changed $slew_held $window_held [lindex $all 0] [lindex $all end]]
        if {!$changed} {
            break
        }
    }
}

# cells that drive register clock pins directly, tree leaves and clock gates
# alike, each with those pins
proc clock_drivers {} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set sinks {}
        set memory 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match memory_clock* [[$iterm getInst] getName]]} {
                set memory 1
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
                lappend sinks "[[$iterm getInst] getName]/CLK"
            }
        }
        if {$driver ne "" && [llength $sinks] && !$memory} {
            lappend drivers [list [$driver getName] $sinks]
        }
    }
    return $drivers
}

# Routing takes the clock nets of the gated groups beside the memories round
# them, and those groups came 0.08 to 0.14 ns later than placed, while the
# array's columns came up to 0.056 ns earlier (run r60); resizing pulls in
# only part of that. A driver whose registers lie below the window gets a
# buffer ahead of its clock input, which stands if it moves the earliest of
# them later and the latest stays within the window. A driver that also clocks
# a memory's branch is left alone, since the memory's lead would shrink.
proc delay_early_registers {buffer low high passes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set added 0
        set held 0
        foreach entry [clock_drivers] {
            lassign $entry name pins
            set before [leaf_arrivals $pins]
            if {[lindex $before 0] >= $low} {
                continue
            }
            set inst [$block findInst $name]
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                set input [$inst findITerm CLK]
            }
            set parent [$input getNet]
            set pin [get_pins [string map {[ \\[ ] \\]} "$name/[[$input getMTerm] getName]"]]
            lassign [$inst getLocation] x y
            set new [insert_buffer -buffer_cell $buffer -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clock_delay -net_name clock_delay]
            set after [leaf_arrivals $pins]
            if {[lindex $after end] <= $high && [lindex $after 0] > [lindex $before 0]} {
                incr added
                continue
            }
            set delay [$block findInst [get_full_name $new]]
            set delay_net [[$delay findITerm X] getNet]
            $input disconnect
            [$delay findITerm A] disconnect
            [$delay findITerm X] disconnect
            $input connect $parent
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delay_net
            incr held
        }
        incr count $added
        utl::report "Clock delay: pass $pass, $added buffers added, $held taken back"
        if {!$added} {
            break
        }
    }
    return $count
}

# Routing takes the registers later than the tree step priced them, while a
# memory's branch, one strong buffer on a clock layer, keeps its time: in run
# r67 two memories led the registers' mean by 0.75 ns once routed, against
# about 0.58 ns at the tree. A memory whose clock leads the mean by more than
# the aim gets a buffer ahead of its branch buffer, as the tree step does, as
# long as its own output registers keep the least lead after derates. The
# lead counts from the last cell that the memory and those registers share.
proc delay_memory_clocks {buffer most least derates} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $derates early late

    set registers {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" && [$inst findITerm Q] ne "NULL"} {
            lappend registers "[$inst getName]/CLK"
        }
    }

    set count 0
    foreach memory [$block getInsts] {
        if {![[$memory getMaster] isBlock]} {
            continue
        }
        set name [$memory getName]
        set wrapper [string range $name 0 end-[string length .u_macro]]
        set outputs {}
        foreach inst [$block getInsts] {
            if {[string match "$wrapper.output_reg*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
                lappend outputs "[$inst getName]/CLK"
            }
        }

        # the branch buffer and any delay ahead of it, up to the shared cell
        set branch ""
        set net [[$memory findITerm A_CLK] getNet]
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match memory_clock* [$driver getName]]} {
                break
            }
            set branch $driver
            set net [[$driver findITerm A] getNet]
        }
        if {$branch eq "" || $driver eq ""} {
            utl::error FLW 923 "no branch buffer drives the clock of $name"
        }
        set common ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal]} {
                set common "[$driver getName]/[[$iterm getMTerm] getName]"
            }
        }

        while {1} {
            set mean [expr {[tcl::mathop::+ {*}[leaf_arrivals $registers]] / [llength $registers] / $late}]
            set memory_arrival [expr {[get_property [get_pins $name/A_CLK] arrival_max_rise] / $late}]
            set advance [expr {$mean - $memory_arrival}]
            if {$advance <= $most} {
                break
            }
            set input [$branch findITerm A]
            set parent [$input getNet]
            lassign [$branch getLocation] x y
            set new [insert_buffer -buffer_cell $buffer \
                -load_pins [get_pins [string map {[ \\[ ] \\]} "[$branch getName]/A"]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name memory_clock_delay -net_name memory_clock_delay]
            set delay [$block findInst [get_full_name $new]]
            set shared [expr {[get_property [get_pins [string map {[ \\[ ] \\]} $common]] arrival_max_rise] / $late}]
            set delayed [expr {[get_property [get_pins $name/A_CLK] arrival_max_rise] / $late}]
            set register_arrival [expr {[lindex [leaf_arrivals $outputs] 0] / $late}]
            set derated [expr {$early * ($register_arrival - $shared) - $late * ($delayed - $shared)}]
            if {$derated < $least} {
                set delay_net [[$delay findITerm X] getNet]
                $input disconnect
                [$delay findITerm A] disconnect
                [$delay findITerm X] disconnect
                $input connect $parent
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $delay_net
                utl::report [format "Memory clock: %s advance %.3f ns kept, a buffer would leave %.3f ns of lead after derates" \
                    $name $advance $derated]
                break
            }
            set branch $delay
            incr count
            utl::report [format "Memory clock: %s advance %.3f ns, buffer %s added, lead %.3f ns after derates" \
                $name $advance [$delay getName] $derated]
        }
    }
    return $count
}

# Clock nets are left alone by the design repair, so a tree cell whose net
# reaches a load above its limit is sized up, one step at a time: a leaf by the
# registers' limit and a branch by the tree's. A memory's clock pin hangs on a
# branch net, which the tree builder sized without it.
proc repair_clock_slews {sizes leaf_slew branch_slew} {
    set leaves [clock_leaves $sizes]
    set limits {}
    dict for {name entry} [clock_branches $sizes $leaves] {
        dict set limits $name $branch_slew
    }
    foreach leaf $leaves {
        dict set limits [lindex $leaf 0] $leaf_slew
    }
    set resized 0
    dict for {name limit} $limits {
        set cell [get_cells $name]
        while {[set slew [load_slew $cell]] > $limit} {
            set larger [size_step $sizes [get_property [get_property $cell liberty_cell] name] 1]
            if {$larger eq ""} {
                utl::report [format "Clock slews: %s reaches %.3f ns at its largest size" $name $slew]
                break
            }
            replace_cell $cell $larger
            incr resized
        }
    }
    utl::report "Clock slews: $resized tree cells sized up"
}
