foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source $::env(FLOW_DIR)/macro_places.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# a moved memory, as a test input for this check
if {[info exists ::env(CHECK_MOVE)]} {
    foreach inst $macros {
        if {[string match $::env(CHECK_MOVE) [$inst getName]]} {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + 40 * $dbu}] $y
            puts "moved [$inst getName] 40 um east"
        }
    }
}

# memory places and orientations, as the floorplan derives them
set core [$block getCoreArea]
set master [[lindex $macros 0] getMaster]
set places [macro_places \
    [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]] \
    [microns [$master getWidth]] [microns [$master getHeight]] $::env(MACRO_HALO)]
set tolerance 1.0
verdict "memory count" [expr {[llength $macros] == [dict size $places]}] "[llength $macros] of [dict size $places]"
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^(.+)[./]u_macro$} $name -> wrapper] || ![dict exists $places $wrapper]} {
        verdict "memory $name" 0 "not in the floorplan"
        continue
    }
    lassign [dict get $places $wrapper] x y orientation
    set box [$inst getBBox]
    set dx [expr {abs([microns [$box xMin]] - $x)}]
    set dy [expr {abs([microns [$box yMin]] - $y)}]
    verdict "memory $wrapper place" [expr {$dx <= $tolerance && $dy <= $tolerance}] \
        [format "(%.2f %.2f) against (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] $x $y]
    verdict "memory $wrapper orientation" [expr {[$inst getOrient] eq $orientation}] "[$inst getOrient] against $orientation"
}

# side that each memory's signal pins face, from their mean position in the
# outline, against the side that its planned orientation turns them to
set turned {R0 south MX north R180 north MY south R90 east R270 west MXR90 west MYR90 east}
set faces {}
dict for {wrapper place} $places {
    dict set faces $wrapper [dict get $turned [lindex $place 2]]
}
foreach inst $macros {
    if {![regexp {^(.+)[./]u_macro$} [$inst getName] -> wrapper] || ![dict exists $faces $wrapper]} {
        continue
    }
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0 - [$box xMin]}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0 - [$box yMin]}]
        incr count
    }
    set u [expr {$sum_x / $count / [$box getDX]}]
    set v [expr {$sum_y / $count / [$box getDY]}]
    set face [lindex [lsort -real -index 0 [list \
        [list $u west] [list [expr {1 - $u}] east] [list $v south] [list [expr {1 - $v}] north]]] 0 1]
    verdict "memory $wrapper pins" [expr {$face eq [dict get $faces $wrapper]}] "face $face"
}

# halos: no placement row and no cell within the halo of a memory
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
            lappend intruders "row [$row getName] at [$inst getName]"
        }
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
            continue
        }
        set area [$other getBBox]
        if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
            lappend intruders "[$other getName] at [$inst getName]"
        }
    }
}
verdict "halos" [expr {![llength $intruders]}] "[llength $intruders] intrusions [lrange $intruders 0 4]"

# utilization: cells and memories over the core
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
verdict "placed" [expr {$unplaced == 0}] "$unplaced instances unplaced"
verdict "utilization" [expr {$utilization >= $::env(UTILIZATION_MIN) && $utilization <= $::env(UTILIZATION_MAX)}] \
    [format "%.1f%% within %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $::env(UTILIZATION_MIN)}] [expr {100 * $::env(UTILIZATION_MAX)}]]

# port sides: the west stream and the scan inputs in the upper half of the west
# edge, the east stream and the scan outputs in the lower half of the east edge
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[regexp {^(clk|rst_n|in_.*|scan_en|scan_in.*)$} $name]} {
        set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $middle}]
    } else {
        set ok [expr {[$box xMax] == [$die xMax] && [$box yMax] <= $middle}]
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
verdict "port sides" [expr {![llength $misplaced]}] "[llength $misplaced] off their side [lrange $misplaced 0 4]"

# routing layers: nothing on TopMetal2, which belongs to the chip
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
                lappend above [$net getName]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                lappend above [$net getName]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend above [$bterm getName]
            }
        }
    }
}
verdict "top layer" [expr {![llength $above]}] "[llength [lsort -unique $above]] nets or pins on TopMetal2"
verdict "routing layers" [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "TopMetal1"}] \
    "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# scan chains, traced from each scan input through buffers and flops to its output
proc next_stops {net} {
    set stops {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend stops [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend stops [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $stops
}

set scan_flops {}
set synchronizer {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match $::env(SCAN_EXCLUDE) [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        lappend synchronizer [$inst getName]
    }
}
set chains 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        verdict "chain $chain" 0 "no scan_in\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {1} {
        set stops [next_stops $net]
        if {[llength $stops] != 1} {
            set end "[llength $stops] successors after $length flops"
            break
        }
        lassign [lindex $stops 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[dict get $scan_flops [$object getName]]} {
            set end "a loop at [$object getName]"
            break
        }
        dict set scan_flops [$object getName] 1
        incr length
        set net [[$object findITerm Q] getNet]
    }
    set ok [expr {$end eq "scan_out\[$chain\]" && $length > 0}]
    verdict "chain $chain" $ok "$length flops to $end"
    incr chains $ok
}
verdict "chains" [expr {$chains == $::env(SCAN_CHAINS)}] "$chains complete"
set loose {}
dict for {name used} $scan_flops {
    if {!$used} {
        lappend loose $name
    }
}
verdict "full scan" [expr {![llength $loose]}] "[llength $loose] scan flops outside the chains [lrange $loose 0 2]"
verdict "synchronizer" [expr {[llength $synchronizer] == 2}] \
    "[llength $synchronizer] plain flops outside the chains: [join $synchronizer {, }]"

# scan enable: its own tree of buffers and inverter pairs, at most eight loads a net
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
set widest 0
set reached 0
set inverted 0
set foreign {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr reached
            incr inverted $parity
        } elseif {[regexp {^sg13g2_(buf|inv)_} $cell -> kind]} {
            if {$kind eq "inv"} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
            } else {
                lappend queue [list [[$inst findITerm X] getNet] $parity]
            }
        } else {
            lappend foreign "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    set widest [expr {max($widest, $loads)}]
}
verdict "scan enable tree" [expr {$widest <= 8 && $inverted == 0 && $reached >= [dict size $scan_flops]}] \
    "$reached enable pins ($inverted inverted), at most $widest loads a net, other loads: [lrange $foreign 0 3]"

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "all checks pass"
