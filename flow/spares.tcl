# Spare cells for metal-only changes. One set stands on each point of a grid
# over the core; a point that falls on a memory, its halo, a corridor or the
# back half of a channel moves to the nearest rows that are free.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)

# one set, row by row from the bottom, each cell as kind, number and master
set set_rows {
    {{tie 1 sg13g2_tielo} {flop 1 sg13g2_sdfrbpq_1} {clock_gate 1 sg13g2_slgcp_1} {diode 1 sg13g2_antennanp}}
    {{tie 2 sg13g2_tielo} {flop 2 sg13g2_sdfrbpq_1} {mux2 1 sg13g2_mux2_1} {xor2 1 sg13g2_xor2_1} {xor2 2 sg13g2_xor2_1}}
    {{tie 3 sg13g2_tielo} {nand2 1 sg13g2_nand2_2} {nand2 2 sg13g2_nand2_2} {nor2 1 sg13g2_nor2_2} {nor2 2 sg13g2_nor2_2}
     {inv 1 sg13g2_inv_2} {inv 2 sg13g2_inv_2} {tie 4 sg13g2_tielo} {aoi21 1 sg13g2_a21oi_1} {oai21 1 sg13g2_o21ai_1}
     {nand3 1 sg13g2_nand3_1} {buf 1 sg13g2_buf_4} {diode 2 sg13g2_antennanp}}
}

# every logic input is tied low, at most eight on one tie cell, since the
# library limits fanout to eight
set tied_inputs {
    tie_1 {flop_1/D flop_2/D mux2_1/A0 mux2_1/A1 mux2_1/S xor2_1/A xor2_1/B}
    tie_2 {xor2_2/A xor2_2/B nand2_1/A nand2_1/B nand2_2/A nand2_2/B inv_1/A inv_2/A}
    tie_3 {nor2_1/A nor2_1/B nor2_2/A nor2_2/B aoi21_1/A1 aoi21_1/A2 aoi21_1/B1 buf_1/A}
    tie_4 {oai21_1/A1 oai21_1/A2 oai21_1/B1 nand3_1/A nand3_1/B nand3_1/C}
}

# nets that the flops and the clock gate share with the block
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set bypass {}
foreach inst [$block getInsts] {
    if {[string match *u_reset_sync?u_bypass [$inst getName]]} {
        lappend bypass $inst
    }
}
if {[llength $bypass] != 1} {
    utl::error FLW 941 "spares: [llength $bypass] reset bypass cells found, not one"
}
set reset [[$bypass findITerm X] getNet]

# size of a set
set row_height 0
set set_width 0
foreach cells $set_rows {
    set width 0
    foreach cell $cells {
        set master [$db findMaster [lindex $cell 2]]
        if {$master eq "NULL"} {
            utl::error FLW 942 "spares: no master [lindex $cell 2]"
        }
        incr width [$master getWidth]
        set row_height [$master getHeight]
    }
    set set_width [expr {max($set_width, $width)}]
}
set set_height [expr {[llength $set_rows] * $row_height}]

# Areas that take no spare: placement blockages (corridors, channel back
# halves) and memories with their halos. The rows already stop at each halo.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        lappend memories $inst
    }
}

# The rows along a memory's pin edge hold its wrapper registers and the pins'
# wires. A set there pushed them aside, and global routing came out one track
# over beside it (runs r62 and r63), so sets keep clear of that band. In a
# channel between stacked memories the pin side is all there is, and the band
# is left out there.
set clearance [expr {round($::env(SPARE_PIN_CLEARANCE) * $dbu)}]
set channel_max [expr {200 * $dbu}]
foreach inst $memories {
    set box [$inst getBBox]
    set pins_y {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend pins_y [lindex [$iterm getAvgXY] 2]
        }
    }
    if {![llength $pins_y]} {
        utl::error FLW 944 "spares: no signal pin on [$inst getName]"
    }
    set south [expr {[lindex $pins_y 0] < ([$box yMin] + [$box yMax]) / 2}]
    set facing 0
    foreach other $memories {
        set near [$other getBBox]
        if {$other eq $inst || [$near xMin] != [$box xMin]} {
            continue
        }
        set gap [expr {$south ? [$box yMin] - [$near yMax] : [$near yMin] - [$box yMax]}]
        if {$gap > 0 && $gap <= $channel_max} {
            set facing 1
        }
    }
    if {$facing} {
        continue
    }
    if {$south} {
        set y0 [expr {[$box yMin] - $halo - $clearance}]
        set y1 [$box yMin]
    } else {
        set y0 [$box yMax]
        set y1 [expr {[$box yMax] + $halo + $clearance}]
    }

    # the band also fills a narrow gap to the next memory of the row, whose
    # mouth carries the same wires
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    foreach other $memories {
        set near [$other getBBox]
        if {$other eq $inst || [$near yMin] != [$box yMin]} {
            continue
        }
        if {[$near xMax] < [$box xMin] && [$box xMin] - [$near xMax] <= $channel_max} {
            set x0 [expr {min($x0, [$near xMax] + $halo)}]
        }
        if {[$near xMin] > [$box xMax] && [$near xMin] - [$box xMax] <= $channel_max} {
            set x1 [expr {max($x1, [$near xMin] - $halo)}]
        }
    }
    lappend blocked [list $x0 $y0 $x1 $y1]
}

# row segments by height, each with its site grid and orientation
set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}

proc free_spans {segments y0 y1 blocked} {
    set spans {}
    foreach segment $segments {
        lassign $segment x0 x1
        set pieces [list [list $x0 $x1]]
        foreach box $blocked {
            lassign $box bx0 by0 bx1 by1
            if {$by0 >= $y1 || $by1 <= $y0} {
                continue
            }
            set cut {}
            foreach piece $pieces {
                lassign $piece px0 px1
                if {$bx1 <= $px0 || $bx0 >= $px1} {
                    lappend cut $piece
                    continue
                }
                if {$bx0 > $px0} {
                    lappend cut [list $px0 $bx0]
                }
                if {$bx1 < $px1} {
                    lappend cut [list $bx1 $px1]
                }
            }
            set pieces $cut
        }
        lappend spans {*}$pieces
    }
    return $spans
}

proc common_spans {first second} {
    set common {}
    foreach a $first {
        foreach b $second {
            set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
            set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$x1 > $x0} {
                lappend common [list $x0 $x1]
            }
        }
    }
    return $common
}

# the free place nearest a point for a set's lower-left corner
proc nearest_place {x y row_segments row_height set_width set_height lines blocked reach} {
    set best {}
    set best_distance {}
    foreach y0 [lsort -integer [dict keys $row_segments]] {
        if {abs($y0 - $y) > $reach} {
            continue
        }
        set spans {}
        for {set line 0} {$line < $lines} {incr line} {
            set yl [expr {$y0 + $line * $row_height}]
            if {![dict exists $row_segments $yl]} {
                set spans {}
                break
            }
            set free [free_spans [dict get $row_segments $yl] $yl [expr {$yl + $row_height}] $blocked]
            set spans [expr {$line == 0 ? $free : [common_spans $spans $free]}]
        }
        set site [lindex [dict get $row_segments $y0] 0 2]
        set origin [lindex [dict get $row_segments $y0] 0 0]
        foreach span $spans {
            lassign $span x0 x1
            set xl [expr {min(max($x - $set_width / 2, $x0), $x1 - $set_width)}]
            set xl [expr {$origin + (($xl - $origin + $site - 1) / $site) * $site}]
            if {$xl < $x0 || $xl + $set_width > $x1} {
                continue
            }
            set distance [expr {abs($xl + $set_width / 2 - $x) + abs($y0 + $set_height / 2 - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best [list $xl $y0]
                set best_distance $distance
            }
        }
    }
    return $best
}

# the grid, column c from the west and row r from the south
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set spacing [expr {round(2.0 * $dbu)}]
set reach [expr {round(400.0 * $dbu)}]
set created 0
set area 0
for {set r 0} {$r < $rows} {incr r} {
    for {set c 0} {$c < $columns} {incr c} {
        set name spare_c${c}_r${r}
        set x [expr {round([$core xMin] + ($c + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($r + 0.5) * $pitch_y)}]
        set place [nearest_place $x $y $row_segments $row_height $set_width $set_height [llength $set_rows] $blocked $reach]
        if {$place eq ""} {
            utl::error FLW 943 "spares: no free rows for $name"
        }
        lassign $place xl yl
        set moved [expr {abs($xl + $set_width / 2 - $x) + abs($yl + $set_height / 2 - $y)}]

        # The cells are placed and fixed. Tie cells, gates and diodes are
        # dont_touch, so that repair, sizing and buffer removal leave them
        # alone. The flops and the clock gate stay free, since the tree
        # builder stops on a dont_touch leaf; the spare report checks their
        # masters and places after routing.
        set untouched {}
        set line 0
        foreach cells $set_rows {
            set ycell [expr {$yl + $line * $row_height}]
            set orient [lindex [dict get $row_segments $ycell] 0 3]
            set xcell $xl
            foreach cell $cells {
                lassign $cell kind number master_name
                set master [$db findMaster $master_name]
                set inst [odb::dbInst_create $block $master ${name}_${kind}_$number]
                $inst setOrient $orient
                $inst setLocation $xcell $ycell
                $inst setPlacementStatus FIRM
                if {$kind ni {flop clock_gate}} {
                    lappend untouched $inst
                }
                incr xcell [$master getWidth]
                set area [expr {$area + [$master getWidth] * [$master getHeight]}]
                incr created
            }
            incr line
        }
        lappend blocked [list [expr {$xl - $spacing}] [expr {$yl - $spacing}] \
            [expr {$xl + $set_width + $spacing}] [expr {$yl + $set_height + $spacing}]]

        foreach {tie inputs} $tied_inputs {
            set net [odb::dbNet_create $block ${name}_low_[lindex [split $tie _] end]]
            [[$block findInst ${name}_$tie] findITerm L_LO] connect $net
            foreach input $inputs {
                lassign [split $input /] cell pin
                [[$block findInst ${name}_$cell] findITerm $pin] connect $net
            }
            $net setDoNotTouch 1
        }

        # The clock gate hangs on the ungated clock and stays shut in function
        # mode, so the flops hold their reset value and draw no clock power; in
        # scan shift its test enable opens it and the flops shift with their
        # chains. Its enable is the first flop's output, which resets to 0 and
        # loads the tied-low data. From a tie cell the enable would be a
        # constant to timing analysis, which then leaves both flops unclocked
        # in function mode.
        set gate [$block findInst ${name}_clock_gate_1]
        set gated [odb::dbNet_create $block ${name}_clock]
        set enable [odb::dbNet_create $block ${name}_enable]
        [$gate findITerm CLK] connect $clock
        [$gate findITerm SCE] connect $scan_enable
        [$gate findITerm GATE] connect $enable
        [$gate findITerm GCLK] connect $gated
        [[$block findInst ${name}_flop_1] findITerm Q] connect $enable
        foreach number {1 2} {
            set flop [$block findInst ${name}_flop_$number]
            [$flop findITerm CLK] connect $gated
            [$flop findITerm SCE] connect $scan_enable
            [$flop findITerm RESET_B] connect $reset
        }
        foreach inst $untouched {
            $inst setDoNotTouch 1
        }

        utl::report [format "Spares: %s at (%.2f, %.2f) um, %.1f um from its grid point" \
            $name [expr {$xl / double($dbu)}] [expr {$yl / double($dbu)}] [expr {$moved / double($dbu)}]]
    }
}
utl::report [format "Spares: %d sets, %d cells, %.1f um2, set %.2f x %.2f um, grid %.1f x %.1f um" \
    [expr {$rows * $columns}] $created [expr {$area / double($dbu * $dbu)}] \
    [expr {$set_width / double($dbu)}] [expr {$set_height / double($dbu)}] \
    [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
