# functional change on the routed release layout: the patch's cells go into
# free sites beside the logic they join, the new registers hang on the existing
# clock tree and scan chains, and only the nets that changed are routed again
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_DIR)/route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 nominal

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit $::env(ECO_FANOUT_LIMIT)
source $::env(ECO_PATCH)

# release cells, fill aside
set release {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        dict set release [$inst getName] [$inst getLocation]
    }
}
remove_fillers
global_route -start_incremental

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isPlaced]} {
            lappend points [centre $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [$box xMin] [$box yMin]]
    }
    return $points
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 921 "the release layout has no net $name"
    }
    return $net
}

# nets that carry the same signal, through buffers and, for the clock, through
# pairs of inverters; each comes with its number of inversions
proc carriers {net clock} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current inversions
        lappend found $item
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set output [[$inst findITerm X] getNet]
                lappend queue [list $output $inversions]
            } elseif {$clock && [string match sg13g2_inv_* $master]} {
                set output [[$inst findITerm Y] getNet]
                lappend queue [list $output [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

# the carrier nearest a point that can take one more load; an input port's own
# net is left to its buffer
proc nearest_carrier {names point} {
    set best {}
    foreach name $names {
        foreach item [carriers [find_net $name] 0] {
            set net [lindex $item 0]
            set ports [$net getBTerms]
            if {[llength $ports] && [[lindex $ports 0] getIoType] eq "INPUT" && [loads $net] == 1 &&
                [llength [carriers $net 0]] > 1} {
                continue
            }
            if {[llength $ports] && [[lindex $ports 0] getIoType] eq "OUTPUT" || [$net isDoNotTouch]} {
                continue
            }
            set room [expr {[loads $net] < $::fanout_limit}]
            set reach [tcl::mathfunc::min {*}[lmap p [net_points $net] {distance $p $point}]]
            set key [list [expr {!$room}] $reach]
            if {![llength $best] || [lindex $key 0] < [lindex $best 0] ||
                ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
                set best [list {*}$key $net]
            }
        }
    }
    return [lindex $best 2]
}

# new cells and nets
set added {}
set touched {}
set new_nets {}
proc new_net {name} {
    global new_nets block touched
    if {![dict exists $new_nets $name]} {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            utl::error FLW 922 "net $name of the patch is in the release layout"
        }
        set net [odb::dbNet_create $block $name]
        dict set new_nets $name $net
        dict set touched $name $net
    }
    return [dict get $new_nets $name]
}

set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
foreach cell $eco_cells {
    lassign $cell name master role connections
    if {$role eq "register"} {
        set master [dict get $scan_twins $master]
    }
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 923 "cell $name of the patch is in the release layout"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    dict set added $name [list $inst $role $connections]
    dict for {pin reference} $connections {
        lassign $reference kind value
        if {$kind eq "new"} {
            [$inst findITerm $pin] connect [new_net $value]
        }
    }
}

# a first place for each new cell: the mean of the release pins that it joins,
# then of its new neighbours, which pulls chains of new gates between them
set anchors {}
dict for {name item} $added {
    lassign $item inst role connections
    set points {}
    dict for {pin reference} $connections {
        lassign $reference kind value
        if {$kind eq "old"} {
            lappend points {*}[net_points [find_net [lindex $value 0]]]
        } elseif {$kind eq "clock"} {
            lappend points [centre [$block findInst [lindex $value 0]]]
        }
    }
    dict set anchors $name $points
}
foreach rewire $eco_rewired {
    lassign $rewire name pin reference
    set target [$block findInst $name]
    set net [new_net [lindex $reference 1]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend anchors [[$iterm getInst] getName] [centre $target]
        }
    }
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set places {}
dict for {name points} $anchors {
    if {[llength $points]} {
        dict set places $name [mean $points]
    }
}
for {set pass 0} {$pass < 30} {incr pass} {
    dict for {name item} $added {
        set inst [lindex $item 0]
        set points [dict get $anchors $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $new_nets [$net getName]]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [[$other getInst] getName]
                if {$neighbour ne $name && [dict exists $places $neighbour]} {
                    lappend points [dict get $places $neighbour]
                }
            }
        }
        if {[llength $points]} {
            dict set places $name [mean $points]
        }
    }
}
dict for {name item} $added {
    set inst [lindex $item 0]
    if {![dict exists $places $name]} {
        utl::error FLW 924 "cell $name of the patch joins nothing that is placed"
    }
    lassign [dict get $places $name] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Release cells are locked while cells are added, sized or legalized, so that
# only the new ones move; the resizer otherwise shifts neighbours to make room.
proc lock_release {status} {
    global block release
    foreach inst [$block getInsts] {
        if {[dict exists $release [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}
proc legalize {} {
    lock_release LOCKED
    detailed_placement
}
legalize

# connections to release nets, each to the nearest net that carries the signal
proc join_release {inst pin names} {
    global touched
    set iterm [$inst findITerm $pin]
    set net [nearest_carrier $names [centre $inst]]
    if {$net eq ""} {
        utl::error FLW 925 "no net carries [lindex $names 0] for [$inst getName]/$pin"
    }
    $iterm connect $net
    dict set touched [$net getName] $net
}

dict for {name item} $added {
    lassign $item inst role connections
    dict for {pin reference} $connections {
        lassign $reference kind value
        if {$kind eq "old"} {
            join_release $inst $pin $value
        }
    }
}

foreach rewire $eco_rewired {
    lassign $rewire name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    dict set touched [$old getName] $old
    lassign $reference kind value
    if {$kind eq "new"} {
        $iterm connect [new_net $value]
    } else {
        join_release [$block findInst $name] $pin $value
    }
}

# New registers hang on leaves of their own, so that no release leaf gets a
# load and its registers keep their clock arrival and transition. A register
# takes the nearest new leaf of its clock's tree within reach that has room
# under the fanout limit, or else a new leaf copied from the nearest release
# leaf (see copy_leaf_path).
set clock_reach [expr {$::env(ECO_CLOCK_REACH) * $dbu}]
set new_leaves 0
proc clock_leaves {source} {
    set leaves {}
    foreach item [carriers $source 1] {
        lassign $item net inversions
        if {$inversions % 2} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" &&
                ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] &&
                ![string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND" && ![$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# A new leaf copies the drivers from the nearest leaf up to the first net with
# room under the fanout limit, so that it has the depth and the cells of its
# siblings.
proc copy_leaf_path {leaf point} {
    global block fanout_limit new_leaves added touched
    set path {}
    set net $leaf
    while 1 {
        set cell [driver $net]
        if {$cell eq "NULL"} {
            utl::error FLW 927 "no net above clock leaf [$leaf getName] has room for another branch"
        }
        set master [[$cell getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            utl::error FLW 928 "no net above clock leaf [$leaf getName] has room for another branch"
        }
        lappend path $cell
        set net [input_net $cell]
        if {[loads $net] < $fanout_limit} {
            break
        }
    }
    lassign $point x y
    foreach cell [lreverse $path] {
        incr new_leaves
        set copy [odb::dbInst_create $block [$cell getMaster] "eco_hits_clock_buffer$new_leaves"]
        $copy setLocation [expr {int($x)}] [expr {int($y)}]
        $copy setPlacementStatus PLACED
        set output [odb::dbNet_create $block "eco_hits_clock_net$new_leaves"]
        foreach iterm [$copy getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                $iterm connect $output
            } else {
                $iterm connect $net
            }
        }
        dict set added [$copy getName] [list $copy clock {}]
        dict set touched [$net getName] $net
        dict set touched [$output getName] $output
        set net $output
    }
    return $net
}

dict for {name item} $added {
    lassign $item inst role connections
    dict for {pin reference} $connections {
        lassign $reference kind value
        if {$kind ni {clock port}} {
            continue
        }
        if {$kind eq "clock"} {
            set source [[[$block findInst [lindex $value 0]] findITerm [lindex $value 1]] getNet]
        } else {
            set source [[$block findBTerm [lindex $value 0]] getNet]
        }
        set point [centre $inst]
        set best {}
        set nearest {}
        foreach leaf [clock_leaves $source] {
            set reach [tcl::mathfunc::min {*}[lmap p [net_points $leaf] {distance $p $point}]]
            if {![llength $nearest] || $reach < [lindex $nearest 0]} {
                set nearest [list $reach $leaf]
            }
            if {[dict exists $added [[driver $leaf] getName]] && [loads $leaf] < $fanout_limit &&
                (![llength $best] || $reach < [lindex $best 0])} {
                set best [list $reach $leaf]
            }
        }
        if {![llength $nearest]} {
            utl::error FLW 926 "the clock of $name has no leaf in the release layout"
        }
        if {![llength $best] || [lindex $best 0] > $clock_reach} {
            set best [list 0 [copy_leaf_path [lindex $nearest 1] $point]]
        }
        [$inst findITerm $pin] connect [lindex $best 1]
        dict set touched [[lindex $best 1] getName] [lindex $best 1]
    }
}
utl::report "ECO clock: $new_leaves clock drivers added"

# Scan: each new register joins the chain of the nearest release scan flop,
# just after it, and takes the scan enable from the nearest carrier with room.
proc successor {flop} {
    set queue [list [[$flop findITerm Q] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return NULL
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend scan_flops [list $inst [centre $inst]]
    }
}
set stitched 0
dict for {name item} $added {
    lassign $item inst role connections
    if {$role ne "register"} {
        continue
    }
    set point [centre $inst]
    set best {}
    foreach flop $scan_flops {
        set reach [distance [lindex $flop 1] $point]
        if {![llength $best] || $reach < [lindex $best 0]} {
            set next [successor [lindex $flop 0]]
            if {$next ne "NULL"} {
                set best [list $reach [lindex $flop 0] $next]
            }
        }
    }
    lassign $best reach previous next
    set chain_net [$next getNet]
    $next disconnect
    [$inst findITerm SCD] connect $chain_net
    $next connect [[$inst findITerm Q] getNet]
    dict set touched [$chain_net getName] $chain_net
    join_release $inst SCE scan_en
    lappend scan_flops [list $inst $point]
    incr stitched
}
utl::report "ECO scan: $stitched registers stitched"

legalize
global_connect

# nets whose pins changed lose their wires and are routed again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "ECO: [dict size $added] cells added, [dict size $touched] nets routed again"
global_route -end_incremental -verbose
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1

proc extracted_slack {label} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(ECO_OUTPUT).$label.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    foreach corner {slow fast} {
        utl::report [format "ECO %s: %s setup %.3f ns, hold %.3f ns" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    report_checks -path_delay min_max -group_path_count 2 -format end
}
extracted_slack routed

# Repair adds buffers and sizes new cells only, since release cells are held.
# A second round repairs on the wires of the first.
foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

if {[info exists ::env(ECO_REPAIR_SETTINGS)]} {
    source $::env(ECO_REPAIR_SETTINGS)
}

# Sign-off holds clock pins to 150 ps at the typical corner, which the slow
# corner reaches at about ECO_CLOCK_LEAF_SLEW; a new clock driver whose loads see
# more is made stronger within its family.
proc size_new_clock_drivers {} {
    global block added
    dict for {name item} $added {
        lassign $item inst role
        if {$role ne "clock"} {
            continue
        }
        while 1 {
            set output [lindex [lmap iterm [$inst getITerms] {
                expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}
            }] 0]
            set worst 0
            foreach iterm [$output getITerms] {
                if {![$iterm isOutputSignal]} {
                    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
            set master [[$inst getMaster] getName]
            if {$worst <= $::env(ECO_CLOCK_LEAF_SLEW) || ![regexp {^(.*_)(\d+)$} $master -> family size]} {
                break
            }
            set stronger [[ord::get_db] findMaster "$family[expr {$size * 2}]"]
            if {$stronger eq "NULL"} {
                break
            }
            utl::report [format "ECO clock: %s from %s to %s, %.3f ns at its loads" $name $master [$stronger getName] $worst]
            $inst swapMaster $stronger
        }
    }
}

proc repair_round {label} {
    global block added touched
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    size_new_clock_drivers
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    legalize

    set rerouted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        if {![dict exists $before $name]} {
            dict set added $name [list $inst repair {}]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set rerouted [$net getName] $net
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::report "ECO $label: [dict size $rerouted] nets routed again"
    global_route -end_incremental -verbose
    detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
    extracted_slack $label
}

repair_round repaired
repair_round second

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
lock_release PLACED
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# what changed, against the release layout
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release $name] && [dict get $release $name] ne [$inst getLocation]} {
        incr moved
        utl::report "ECO moved: $name"
    }
}
set report [open $::env(ECO_CELLS) w]
dict for {name item} $added {
    set inst [lindex $item 0]
    puts $report "$name [[$inst getMaster] getName] [lindex $item 1]"
}
close $report
utl::report "ECO summary: [dict size $added] cells added, [dict size $touched] nets routed again, $moved release cells moved"

extracted_slack after
write_db $::env(ECO_OUTPUT)
