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

# The release's parasitics give the transitions by which clock taps are chosen.
# Every new pin on one of those nets then draws a warning that the net's wires
# are estimated until the next extraction, which the stage runs after each
# routing, so the warning is held back.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_INPUT_SPEF)
}
suppress_message STA 3192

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
proc relax {passes fixed} {
    global added anchors places new_nets
    for {set pass 0} {$pass < $passes} {incr pass} {
        dict for {name item} $added {
            if {[dict exists $fixed $name]} {
                continue
            }
            set points [dict get $anchors $name]
            foreach iterm [[lindex $item 0] getITerms] {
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
}

dict for {name item} $added {
    if {![dict exists $places $name]} {
        utl::error FLW 924 "cell $name of the patch joins nothing that is placed"
    }
}

# Clock taps. The new registers of each branch go in groups onto new leaves.
# Each copies the drivers above the nearest release leaf, up to the first net
# below the fanout limit whose transition in the release layout, grown with its
# load count, stays under ECO_CLOCK_TAP_SLEW, because a weak net slows every
# leaf under it; the net below a clock gate or the port is taken if it has room.
# No net that feeds a clock gate takes a branch, since every register behind
# the gate would arrive later; the next nearest leaf is tried instead. Each copy stands beside the cell that it copies, so that the
# new branch has the depth, cells, loads and wires of its siblings.
# No release leaf takes a load, since one that did arrived later by up to
# 0.1 ns once its net was routed again. The stage then sizes each new leaf to
# bring its registers into the arrival range of the branch's release registers
# (see balance_new_leaves).
proc clock_source {reference} {
    global block
    lassign $reference kind value
    if {$kind eq "clock"} {
        return [[[$block findInst [lindex $value 0]] findITerm [lindex $value 1]] getNet]
    }
    return [[$block findBTerm [lindex $value 0]] getNet]
}

proc sink_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc branch_pins {source} {
    global release branch_cache
    set key [$source getName]
    if {![info exists branch_cache($key)]} {
        set pins {}
        foreach leaf [clock_leaves $source] {
            foreach iterm [$leaf getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isOutputSignal] && [dict exists $release [$inst getName]] && ![[$inst getMaster] isBlock] &&
                    [[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
                    lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                }
            }
        }
        set branch_cache($key) $pins
    }
    return $branch_cache($key)
}

proc box_distance {box point} {
    lassign $box x0 y0 x1 y1
    lassign $point x y
    expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}

# a leaf drives registers alone, where a net higher in the tree also feeds
# buffers and arrives early
proc register_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [[$iterm getMTerm] getSigType] ne "CLOCK" ||
            [string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]] ||
            [string match sg13g2_slgcp_* [$master getName]]} {
            return 0
        }
    }
    return 1
}

set taps {}
set fixed {}
set groups {}
dict for {name item} $added {
    lassign $item inst role connections
    if {$role ne "register"} {
        continue
    }
    set source ""
    dict for {pin reference} $connections {
        if {[lindex $reference 0] in {clock port}} {
            set source [clock_source $reference]
        }
    }
    if {$source eq ""} {
        utl::error FLW 929 "register $name of the patch has no clock"
    }
    dict lappend groups [$source getName] $name
}

# register places in groups of equal size, in order along x
proc clusters {names count} {
    global places
    set sorted [lsort -real -index 1 [lmap name $names {list $name {*}[dict get $places $name]}]]
    set size [expr {([llength $sorted] + $count - 1) / $count}]
    set groups {}
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        set members [lrange $sorted $first [expr {$first + $size - 1}]]
        lappend groups [list [mean [lmap entry $members {lrange $entry 1 2}]] [lmap entry $members {lindex $entry 0}]]
    }
    return $groups
}

proc net_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# the drivers from a leaf up to the first net with room, or nothing where the
# walk meets a clock gate's input or leaves the tree
proc tap_path {leaf} {
    global parent_slews fanout_limit
    set path {}
    set parent $leaf
    while 1 {
        set cell [driver $parent]
        lappend path $cell
        set parent [input_net $cell]
        set key [$parent getName]
        if {![dict exists $parent_slews $key]} {
            dict set parent_slews $key [list [loads $parent] [net_slew $parent]]
        }
        lassign [dict get $parent_slews $key] count slew
        set above [driver $parent]
        set top [expr {$above eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$above getMaster] getName]]}]
        if {[feeds_gate $parent]} {
            return {}
        }
        if {$count < $fanout_limit && ($top || $slew * ($count + 1) / $count <= $::env(ECO_CLOCK_TAP_SLEW))} {
            return [list $leaf $path $parent]
        }
        if {$top} {
            return {}
        }
    }
}

proc feeds_gate {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set new_leaves 0
set parent_slews {}
dict for {source_name names} $groups {
    set source [$block findNet $source_name]
    set leaves [lsearch -all -inline -not [lmap leaf [clock_leaves $source] {
        expr {[register_leaf $leaf] ? $leaf : ""}}] {}]
    # the branch's registers in groups of about its leaves' mean load, or
    # larger where the nets above the leaves have no room for more, each group
    # on a copy of the nearest release leaf's driver that hangs on the same
    # net, placed amid its registers
    set total 0
    foreach leaf $leaves {
        incr total [loads $leaf]
    }
    set size [expr {min($fanout_limit, max(4, int(round(double($total) / [llength $leaves]))))}]
    set parents {}
    foreach leaf $leaves {
        set parent [input_net [driver $leaf]]
        dict set parents [$parent getName] [expr {$fanout_limit - [loads $parent]}]
    }
    set spare [::tcl::mathop::+ 0 {*}[dict values $parents]]
    set count [expr {max(([llength $names] + $fanout_limit - 1) / $fanout_limit,
                         min(([llength $names] + $size - 1) / $size, $spare))}]
    foreach group [clusters $names $count] {
        lassign $group centre members
        if {![llength $members]} {
            continue
        }
        set tap {}
        foreach entry [lsort -real -index 0 [lmap leaf $leaves {list [box_distance [sink_box $leaf] $centre] $leaf}]] {
            set tap [tap_path [lindex $entry 1]]
            if {[llength $tap]} {
                break
            }
        }
        if {![llength $tap]} {
            utl::error FLW 932 "no net of $source_name has room and transition for another branch"
        }
        lassign $tap leaf path parent
        set key [$parent getName]
        lassign [dict get $parent_slews $key] count slew
        dict set parent_slews $key [list [expr {$count + 1}] [expr {$slew * ($count + 1) / $count}]]
        dict set touched $key $parent

        set output $parent
        foreach cell [lreverse $path] {
            incr new_leaves
            set copy [odb::dbInst_create $block [$cell getMaster] "eco_hits_clock_buffer$new_leaves"]
            set input $output
            set output [odb::dbNet_create $block "eco_hits_clock_net$new_leaves"]
            foreach iterm [$copy getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type eq "POWER" || $type eq "GROUND"} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    $iterm connect $output
                } else {
                    $iterm connect $input
                }
            }
            dict set added [$copy getName] [list $copy clock {}]
            dict set anchors [$copy getName] {}
            dict set places [$copy getName] [centre $cell]
            dict set fixed [$copy getName] 1
            dict set touched [$output getName] $output
        }
        foreach name $members {
            dict set taps $name $output
            dict set places $name $centre
            dict set fixed $name 1
        }
        utl::report [format "ECO clock: %d registers of %s on a copy of the %d drivers above %s, from %s with %d loads and about %.3f ns" \
            [llength $members] $source_name [llength $path] [$leaf getName] $key {*}[dict get $parent_slews $key]]
    }
}
relax 60 $fixed

# Free sites. Each new cell takes the free stretch of a row nearest its place,
# registers first, so that legalization has little left to move. Rows are
# keyed by their lower edge; a row split by a macro has several segments.
set row_height 0
set row_base {}
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    if {$row_base eq "" || [$box yMin] < $row_base} {
        set row_base [$box yMin]
    }
}
set occupied {}
proc occupy {x0 y0 x1 y1} {
    global occupied row_height row_base segments
    set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
    set last [expr {($y1 - 1 - $row_base) / $row_height}]
    for {set line $first} {$line <= $last} {incr line} {
        set y [expr {$row_base + $line * $row_height}]
        if {[dict exists $segments $y]} {
            dict lappend occupied $y [list $x0 $x1]
        }
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [dict exists $added [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the free stretches of each row, sorted, with the site grid and orientation
set gaps {}
dict for {y parts} $segments {
    set taken [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
    set stretches {}
    foreach part [lsort -integer -index 0 $parts] {
        lassign $part x0 x1 site orient
        set cursor $x0
        foreach span $taken {
            lassign $span start end
            if {$end <= $cursor || $start >= $x1} {
                continue
            }
            if {$start > $cursor} {
                lappend stretches [list $cursor $start $x0 $site $orient]
            }
            set cursor [expr {max($cursor, $end)}]
        }
        if {$cursor < $x1} {
            lappend stretches [list $cursor $x1 $x0 $site $orient]
        }
    }
    dict set gaps $y $stretches
}

proc free_site {width point} {
    global gaps row_height
    lassign $point x y
    set best {}
    dict for {row_y stretches} $gaps {
        set dy [expr {abs($row_y + $row_height / 2 - $y)}]
        if {[llength $best] && $dy >= [lindex $best 0]} {
            continue
        }
        set number -1
        foreach stretch $stretches {
            incr number
            lassign $stretch start end origin site orient
            if {[llength $best] && ($end < $x - [lindex $best 0] || $start > $x + [lindex $best 0])} {
                continue
            }
            set first [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
            set last [expr {$origin + (($end - $origin) / $site) * $site - $width}]
            if {$last < $first} {
                continue
            }
            set place [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
            set place [expr {min(max($place, $first), $last)}]
            set cost [expr {$dy + abs($place + $width / 2 - $x)}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $row_y $number $place $orient]
            }
        }
    }
    if {![llength $best]} {
        utl::error FLW 930 "no free site for a cell of width $width"
    }
    lassign $best cost row_y number place orient
    set stretches [dict get $gaps $row_y]
    set stretch [lindex $stretches $number]
    lassign $stretch start end origin site
    set pieces {}
    if {$place > $start} {
        lappend pieces [list $start $place $origin $site $orient]
    }
    if {$place + $width < $end} {
        lappend pieces [list [expr {$place + $width}] $end $origin $site $orient]
    }
    dict set gaps $row_y [lreplace $stretches $number $number {*}$pieces]
    list $place $row_y $orient $cost
}

set order {}
dict for {name item} $added {
    lappend order [list [expr {[lindex $item 1] in {register clock} ? 0 : 1}] $name]
}
set farthest 0
set sited {}
foreach entry [lsort -index 0 -integer $order] {
    set name [lindex $entry 1]
    set inst [lindex [dict get $added $name] 0]
    lassign [free_site [[$inst getMaster] getWidth] [dict get $places $name]] x y orient cost
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set sited $name [list $x $y]
    set farthest [expr {max($farthest, $cost)}]
}
utl::report [format "ECO place: %d cells in free sites, at most %.1f um from their first places" \
    [dict size $sited] [expr {double($farthest) / $dbu}]]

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
set largest 0
dict for {name place} $sited {
    lassign [[lindex [dict get $added $name] 0] getLocation] x y
    set largest [expr {max($largest, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
}
utl::report [format "ECO legalize: largest move %.1f um" [expr {double($largest) / $dbu}]]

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

# each new register on its leaf
dict for {name item} $added {
    lassign $item inst role connections
    dict for {pin reference} $connections {
        if {[lindex $reference 0] in {clock port}} {
            set leaf [dict get $taps $name]
            [$inst findITerm $pin] connect $leaf
            dict set touched [$leaf getName] $leaf
        }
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
    clock_arrivals $label
}

# Clock arrival of each new register against the release registers of its
# branch, late at the slow corner and early at the fast one, derates included.
proc clock_arrivals {label} {
    global added
    set_case_analysis 0 [get_ports scan_en]
    set groups {}
    dict for {name item} $added {
        lassign $item inst role connections
        if {$role ne "register"} {
            continue
        }
        dict for {pin reference} $connections {
            if {[lindex $reference 0] in {clock port}} {
                dict lappend groups [[clock_source $reference] getName] [get_pins "$name/$pin"]
            }
        }
    }
    dict for {source pins} $groups {
        set release_pins [branch_pins [[ord::get_db_block] findNet $source]]
        foreach kind {max min} {
            set old [lmap pin $release_pins {get_property $pin arrival_${kind}_rise}]
            set new [lmap pin $pins {get_property $pin arrival_${kind}_rise}]
            set low [tcl::mathfunc::min {*}$old]
            set high [tcl::mathfunc::max {*}$old]
            set outside 0
            foreach value $new {
                if {$value < $low || $value > $high} {
                    incr outside
                }
            }
            utl::report [format "ECO %s clock %s %s: release %d from %.3f to %.3f ns, new %d from %.3f to %.3f ns, %d outside" \
                $label $kind $source [llength $old] $low $high [llength $new] \
                [tcl::mathfunc::min {*}$new] [tcl::mathfunc::max {*}$new] $outside]
        }
    }
    unset_case_analysis [get_ports scan_en]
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


# A new leaf is sized within its family so that the mean arrival of its
# registers at the slow corner comes nearest the middle of the release range of
# its branch, with its transition under ECO_CLOCK_LEAF_SLEW. A leaf that is
# early even at its weakest size gets a delay cell ahead of it, once.
proc leaf_source {net} {
    while 1 {
        set up [driver $net]
        if {$up eq "NULL"} {
            return $net
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$up getMaster] getName]]} {
            return $net
        }
        set net [input_net $up]
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set delayed {}
set delay_count 0
proc delay_ahead {inst master_name} {
    global block delay_count
    incr delay_count
    set input [input_net $inst]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "eco_hits_clock_delay$delay_count"]
    set net [odb::dbNet_create $block "eco_hits_clock_delay_net$delay_count"]
    set location [$inst getLocation]
    $delay setLocation [lindex $location 0] [lindex $location 1]
    $delay setPlacementStatus PLACED
    foreach iterm [$delay getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        } else {
            $iterm connect $input
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $input} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    return $delay
}

proc remove_delay {inst delay input} {
    set net [output_net $delay]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
}

proc balance_new_leaves {} {
    global added delayed touched
    set_case_analysis 0 [get_ports scan_en]
    dict for {name item} $added {
        lassign $item inst role
        set output [output_net $inst]
        if {$role ne "clock" || $output eq "NULL" || ![register_leaf $output] ||
            ![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family size]} {
            continue
        }
        set arrivals [lmap pin [branch_pins [leaf_source $output]] {get_property $pin arrival_max_rise}]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set middle [expr {($low + $high) / 2}]
        set pins {}
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        set best {}
        foreach candidate {1 2 4 8 16} {
            if {$candidate > 2 * $size} {
                continue
            }
            set master [[ord::get_db] findMaster "$family$candidate"]
            if {$master eq "NULL"} {
                continue
            }
            $inst swapMaster $master
            set values [lmap pin $pins {get_property $pin arrival_max_rise}]
            set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
            set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
            if {$slew > $::env(ECO_CLOCK_LEAF_SLEW)} {
                continue
            }
            set miss [expr {abs($mean - $middle)}]
            if {![llength $best] || $miss < [lindex $best 0]} {
                set best [list $miss $master $mean]
            }
        }
        if {![llength $best]} {
            utl::error FLW 931 "no size of $name keeps its registers' clock transition under $::env(ECO_CLOCK_LEAF_SLEW) ns"
        }
        lassign $best miss master mean
        $inst swapMaster $master
        utl::report [format "ECO clock: %s as %s, its registers at %.3f ns against %.3f to %.3f ns" \
            $name [$master getName] $mean $low $high]

        # a leaf still early at its best size gets the delay cell ahead of it
        # that brings its registers nearest the middle
        if {$mean < $low && ![dict exists $delayed $name]} {
            set input [input_net $inst]
            set best [list [expr {abs($mean - $middle)}] {}]
            foreach candidate $::env(ECO_CLOCK_DELAY_CELLS) {
                set delay [delay_ahead $inst $candidate]
                set values [lmap pin $pins {get_property $pin arrival_max_rise}]
                set value [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
                if {abs($value - $middle) < [lindex $best 0]} {
                    set best [list [expr {abs($value - $middle)}] $candidate $value]
                }
                remove_delay $inst $delay $input
            }
            if {[lindex $best 1] ne ""} {
                set delay [delay_ahead $inst [lindex $best 1]]
                dict set delayed $name [$delay getName]
                dict set added [$delay getName] [list $delay clock {}]
                dict set touched [$input getName] $input
                utl::report [format "ECO clock: %s behind %s, its registers at about %.3f ns" \
                    $name [lindex $best 1] [lindex $best 2]]
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
}

# the check that each repair cell answers: repair_design names its cells by
# fanout or by transition and load, repair_timing by setup or hold
set repair_checks {}
proc note_repair {step} {
    global block before repair_checks added
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] || [dict exists $repair_checks $name] || [dict exists $added $name]} {
            continue
        }
        if {$step eq "design"} {
            set check [expr {[string match fanout* $name] ? "fanout" : "transition and capacitance"}]
        } else {
            set check $step
        }
        dict set repair_checks $name $check
    }
}

proc repair_round {label} {
    global block added touched before
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    size_new_clock_drivers
    balance_new_leaves
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    note_repair design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
    note_repair setup
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    note_repair hold
    legalize

    set rerouted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        if {![dict exists $before $name] && ![dict exists $added $name]} {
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
# Repair cells by the check that placed them and by the net that they serve.
# A repair cell's net is found by walking up through repair cells to the first
# driver that is not one; its extent is the span of the loads below.
proc repair_root {inst} {
    global added
    while 1 {
        set net [input_net $inst]
        set up [driver $net]
        if {$up eq "NULL" || ![dict exists $added [$up getName]] || [lindex [dict get $added [$up getName]] 1] ne "repair"} {
            return [list $net $up]
        }
        set inst $up
    }
}

proc final_loads {net} {
    global added
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $added $name] && [lindex [dict get $added $name] 1] eq "repair"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend points {*}[final_loads [$output getNet]]
                }
            }
        } else {
            lappend points [centre $inst]
        }
    }
    return $points
}

proc write_repair_report {path} {
    global added repair_checks dbu
    set roots {}
    dict for {name item} $added {
        lassign $item inst role
        if {$role ne "repair"} {
            continue
        }
        lassign [repair_root $inst] net up
        dict lappend roots [$net getName] $name
    }
    set report [open $path w]
    puts $report "net\tdriver\tdriver_kind\tspan_um\tloads\tbuffers\tchecks"
    dict for {net_name cells} $roots {
        set net [[ord::get_db_block] findNet $net_name]
        set up [driver $net]
        if {$up eq "NULL"} {
            set up_name port
            set kind port
        } else {
            set up_name [$up getName]
            set kind release
            if {[dict exists $added $up_name]} {
                set kind "new [lindex [dict get $added $up_name] 1]"
            }
        }
        set points [list {*}[final_loads $net]]
        if {$up ne "NULL"} {
            lappend points [centre $up]
        }
        set xs [lmap p $points {lindex $p 0}]
        set ys [lmap p $points {lindex $p 1}]
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                               [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set checks [lsort -unique [lmap cell $cells {dict get $repair_checks $cell}]]
        puts $report [format "%s\t%s\t%s\t%.0f\t%d\t%d\t%s" $net_name $up_name $kind $span \
            [expr {[llength $points] - ($up ne "NULL")}] [llength $cells] [join $checks ,]]
    }
    close $report
}

write_repair_report $::env(ECO_REPAIR_REPORT)
set counts {}
dict for {name check} $repair_checks {
    if {[dict exists $added $name]} {
        dict incr counts $check
    }
}
utl::report "ECO repair cells by check: $counts"
utl::report "ECO summary: [dict size $added] cells added, [dict size $touched] nets routed again, $moved release cells moved"

extracted_slack after
write_db $::env(ECO_OUTPUT)
