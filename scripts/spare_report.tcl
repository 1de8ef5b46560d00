set part $::env(SPARE_PART)
set layout $::env(SPARE_LAYOUT)
set reports $::env(SPARE_REPORTS)
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set sets [expr {$columns * $rows}]
set passed 0
set failed 0

proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        puts "pass  $name: $detail"
        incr passed
    } else {
        puts "FAIL  $name: $detail"
        incr failed
    }
}

# the first few of a list, for a detail
proc first {items} {
    if {![llength $items]} {
        return ""
    }
    return " ([join [lrange $items 0 4] {; }])"
}

proc finish {} {
    global part passed failed
    puts "spares on the $part database: $passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# The set's contents come from the floorplan's own table. The script is read
# command by command and only that table is taken, so nothing of it runs here.
set table $::env(SPARE_TABLE)
set set_rows {}
if {[file readable $table]} {
    set file [open $table]
    set command ""
    foreach line [split [read $file] \n] {
        if {$command eq "" && [regexp {^\s*#} $line]} {
            continue
        }
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        if {[regexp {^\s*set\s+set_rows\s} $command]} {
            set set_rows [lindex $command 2]
        }
        set command ""
    }
    close $file
}
set members {}
set kinds {}
foreach cells $set_rows {
    foreach cell $cells {
        lassign $cell kind number master
        dict set members ${kind}_$number $master
        dict lappend kinds $kind $master
    }
}
set absent {}
foreach kind {flop clock_gate tie} {
    if {![dict exists $kinds $kind]} {
        lappend absent $kind
    }
}
verdict "set table" [expr {[dict size $members] > 0 && ![llength $absent]}] \
    "[dict size $members] cells of [dict size $kinds] kinds a set in $table, $sets sets on a $columns x $rows grid, [llength $absent] kinds absent[first $absent]"
if {![dict size $members] || [llength $absent]} {
    finish
}

if {![file exists $layout]} {
    verdict "database" 0 "$layout is missing"
    finish
}
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# spares by name, and the registers of the design
set spares {}
set set_members {}
set strangers {}
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_* $name]} {
        if {[regexp {^(spare_c(0|[1-9][0-9]*)_r(0|[1-9][0-9]*))_(([a-z0-9_]+)_[0-9]+)$} $name -> set_name column row member kind]
            && [dict exists $members $member] && $column < $columns && $row < $rows} {
            dict set spares $name [list $inst $set_name $member $kind]
            dict lappend set_members $set_name $member
        } else {
            lappend strangers $name
        }
    } elseif {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
        lappend registers $inst
    }
}
verdict "spare names" [expr {[dict size $spares] > 0 && ![llength $strangers]}] \
    "[dict size $spares] spares of the table's kinds on the grid, [llength $strangers] other cells named spare_*[first $strangers]"
if {![dict size $spares]} {
    finish
}

# spares by kind
set found {}
set wrong_master {}
dict for {name entry} $spares {
    lassign $entry inst set_name member kind
    set master [[$inst getMaster] getName]
    dict lappend found $kind $master
    if {$master ne [dict get $members $member]} {
        lappend wrong_master "$name $master"
    }
}
puts "spares by kind"
puts [format "  %-12s %-20s %7s %9s  %s" kind master cells expected found]
set short {}
dict for {kind masters} $kinds {
    set expected [expr {[llength $masters] * $sets}]
    set count 0
    set seen {}
    if {[dict exists $found $kind]} {
        set count [llength [dict get $found $kind]]
        set seen [lsort -unique [dict get $found $kind]]
    }
    puts [format "  %-12s %-20s %7d %9d  %s" $kind [join [lsort -unique $masters] ,] $count $expected [join $seen ,]]
    if {$count != $expected} {
        lappend short "$kind $count of $expected"
    }
}
verdict "spare kinds" [expr {![llength $short] && ![llength $wrong_master]}] \
    "[dict size $spares] cells, [llength $short] of [dict size $kinds] kinds short[first $short], [llength $wrong_master] of another master[first $wrong_master]"

# spares by set, north row first
puts "cells by set, row [expr {$rows - 1}] (north) to row 0, column 0 (west) to [expr {$columns - 1}]"
set incomplete {}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "  r%-3d" $row]
    for {set column 0} {$column < $columns} {incr column} {
        set set_name spare_c${column}_r$row
        set present {}
        if {[dict exists $set_members $set_name]} {
            set present [dict get $set_members $set_name]
        }
        append line [format " %3d" [llength $present]]
        set missing {}
        foreach member [dict keys $members] {
            if {$member ni $present} {
                lappend missing $member
            }
        }
        if {[llength $missing]} {
            lappend incomplete "$set_name without [join $missing {, }]"
        }
    }
    puts $line
}
verdict "spare sets" [expr {![llength $incomplete]}] \
    "[expr {$sets - [llength $incomplete]}] of $sets sets hold all [dict size $members] cells[first $incomplete]"

# Every spare is fixed. Gates, ties and diodes are dont_touch; the flops and
# the clock gate must stay free, because the tree builder stops on a
# dont_touch leaf.
set free_kinds {flop clock_gate}
set unfixed {}
set touchable {}
set untouchable {}
set marked 0
dict for {name entry} $spares {
    lassign $entry inst set_name member kind
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend unfixed "$name [$inst getPlacementStatus]"
    }
    if {$kind in $free_kinds} {
        if {[$inst isDoNotTouch]} {
            lappend untouchable $name
        }
    } elseif {[$inst isDoNotTouch]} {
        incr marked
    } else {
        lappend touchable $name
    }
}
verdict "fixed places" [expr {![llength $unfixed]}] "[expr {[dict size $spares] - [llength $unfixed]}] of [dict size $spares] spares fixed[first $unfixed]"
verdict "dont_touch" [expr {![llength $touchable] && ![llength $untouchable]}] \
    "$marked gates, ties and diodes marked, [llength $touchable] not[first $touchable], [llength $untouchable] flops or clock gates marked[first $untouchable]"

# each set's box and centre, from its cells
set boxes {}
dict for {name entry} $spares {
    lassign $entry inst set_name
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $set_name]} {
        lassign [dict get $boxes $set_name] x0 y0 x1 y1
        set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $set_name $corners
}

if {$part eq "floorplan"} {
    # each set's place against its grid point, as a table
    set core [$block getCoreArea]
    set pitch_x [expr {[$core dx] / double($columns)}]
    set pitch_y [expr {[$core dy] / double($rows)}]
    set places [open [file join $reports places.tsv] w]
    puts $places "set\tcolumn\trow\tcells\tlower_left_x_um\tlower_left_y_um\tcentre_x_um\tcentre_y_um\tgrid_x_um\tgrid_y_um\tmoved_um"
    set farthest {"" -1}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set set_name spare_c${column}_r$row
            if {![dict exists $boxes $set_name]} {
                continue
            }
            lassign [dict get $boxes $set_name] x0 y0 x1 y1
            set x [expr {([$core xMin] + ($column + 0.5) * $pitch_x)}]
            set y [expr {([$core yMin] + ($row + 0.5) * $pitch_y)}]
            set moved [expr {abs(($x0 + $x1) / 2.0 - $x) + abs(($y0 + $y1) / 2.0 - $y)}]
            if {$moved > [lindex $farthest 1]} {
                set farthest [list $set_name $moved]
            }
            puts $places [format "%s\t%d\t%d\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $set_name $column $row \
                [llength [dict get $set_members $set_name]] [microns $x0] [microns $y0] \
                [microns [expr {($x0 + $x1) / 2.0}]] [microns [expr {($y0 + $y1) / 2.0}]] \
                [microns $x] [microns $y] [microns $moved]]
        }
    }
    close $places
    verdict "set places" [expr {[dict size $boxes] == $sets}] \
        [format "%d of %d sets placed, grid pitch %.1f x %.1f um, farthest from its grid point %s by %.1f um, table %s" \
            [dict size $boxes] $sets [microns $pitch_x] [microns $pitch_y] [lindex $farthest 0] \
            [microns [lindex $farthest 1]] [file join $reports places.tsv]]

    # every spare's master and place, which the routed database must keep
    set cells [open [file join $reports floorplan_cells.tsv] w]
    puts $cells "name\tmaster\tx\ty\torientation"
    foreach name [lsort [dict keys $spares]] {
        set inst [lindex [dict get $spares $name] 0]
        puts $cells [join [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
    }
    close $cells
    finish
}

# A walk up from a pin passes buffers and inverters and ends at the first
# other driver: an input port, another cell's output, or nothing.
proc passes {master} {
    if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
        return buffer
    }
    if {[regexp {^sg13g2_inv_} $master]} {
        return inverter
    }
    return ""
}

proc source_of {iterm} {
    set inverted 0
    set cells 0
    set net [$iterm getNet]
    while {$net ne "NULL" && $cells < 1000} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list "port [$bterm getName]" $inverted $cells]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
                break
            }
        }
        if {$driver eq ""} {
            return [list undriven $inverted $cells]
        }
        set inst [$driver getInst]
        set kind [passes [[$inst getMaster] getName]]
        if {$kind eq ""} {
            return [list "pin [$inst getName]/[[$driver getMTerm] getName]" $inverted $cells]
        }
        incr cells
        if {$kind eq "inverter"} {
            set inverted [expr {!$inverted}]
        }
        set net NULL
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
                break
            }
        }
    }
    return [list open $inverted $cells]
}

# a walk down from a net through buffers and inverters to the pins and ports that it reaches
proc loads_of {net} {
    set stops {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend stops "port [$bterm getName]"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[passes [[$inst getMaster] getName]] eq ""} {
                lappend stops "pin [$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $stops
}

# whether a tie cell of the pin's set holds it low
set tie_master [lsort -unique [dict get $kinds tie]]
proc tied_low {iterm set_name} {
    global tie_master
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isOutputSignal] && [string match ${set_name}_tie_* [$inst getName]]
            && [[$inst getMaster] getName] eq $tie_master} {
            return 1
        }
    }
    return 0
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the distance from every register to its nearest set, centre to centre
set centres {}
dict for {set_name box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend centres [list $set_name [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
set reach {}
set unscanned {}
foreach inst $registers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    set distance Inf
    foreach centre $centres {
        lassign $centre set_name set_x set_y
        set d [expr {abs($x - $set_x) + abs($y - $set_y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $set_name
        }
    }
    lappend reach [list [$inst getName] $distance $nearest]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        lappend unscanned [list [$inst getName] $distance $nearest]
    }
}
set reach [lsort -real -decreasing -index 1 $reach]
set limit $::env(SPARE_REACH_LIMIT)
puts "farthest registers from their nearest set"
foreach entry [lrange $reach 0 4] {
    lassign $entry name distance set_name
    puts [format "  %8.1f um  %-14s %s" [microns $distance] $set_name $name]
}
puts "unscanned registers, counted like every other"
foreach entry $unscanned {
    lassign $entry name distance set_name
    puts [format "  %8.1f um  %-14s %s" [microns $distance] $set_name $name]
}
set over 0
foreach entry $reach {
    if {[microns [lindex $entry 1]] > $limit} {
        incr over
    }
}
if {[llength $reach]} {
    lassign [lindex $reach 0] farthest distance set_name
    verdict "register reach" [expr {$over == 0}] \
        [format "%d registers (%d unscanned among them), farthest %s at %.1f um from %s, %d beyond %s um" \
            [llength $reach] [llength $unscanned] $farthest [microns $distance] $set_name $over $limit]
} else {
    verdict "register reach" 0 "no registers found"
}

# the library's fanout limit, from the header of its timing view
set fanout_limit ""
if {[file readable $::env(SPARE_LIBERTY)]} {
    set file [open $::env(SPARE_LIBERTY)]
    while {[gets $file line] >= 0} {
        if {[regexp {default_max_fanout\s*:\s*([0-9.]+)} $line -> fanout_limit]} {
            break
        }
        if {[regexp {^\s*cell\s*\(} $line]} {
            break
        }
    }
    close $file
}

# tie fanout
set ties 0
set widest 0
set crowded {}
set foreign {}
dict for {name entry} $spares {
    lassign $entry inst set_name member kind
    if {$kind ne "tie"} {
        continue
    }
    incr ties
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        lappend crowded "$name open"
        continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            if {![string match ${set_name}_* [[$iterm getInst] getName]]} {
                lappend foreign [pin_name $iterm]
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
    if {$fanout_limit eq "" || $loads > $fanout_limit || $loads == 0} {
        lappend crowded "$name $loads"
    }
}
if {$fanout_limit eq ""} {
    verdict "tie fanout" 0 "no default_max_fanout in $::env(SPARE_LIBERTY)"
} else {
    verdict "tie fanout" [expr {$ties > 0 && ![llength $crowded] && ![llength $foreign]}] \
        "$ties tie nets, at most $widest loads against the library's $fanout_limit, [llength $crowded] over or without loads[first $crowded], [llength $foreign] loads outside their set[first $foreign]"
}

# spare gates: inputs tied low, outputs open; diodes joined to nothing
set inputs 0
set outputs 0
set untied {}
set driving {}
set diodes 0
set joined {}
dict for {name entry} $spares {
    lassign $entry inst set_name member kind
    if {$kind in {flop clock_gate tie}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {$kind eq "diode"} {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend joined "[pin_name $iterm] on [[$iterm getNet] getName]"
            }
        } elseif {[$iterm isInputSignal]} {
            incr inputs
            if {![tied_low $iterm $set_name]} {
                lappend untied [pin_name $iterm]
            }
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [loads_of $net]]} {
                lappend driving [pin_name $iterm]
            }
        }
    }
    if {$kind eq "diode"} {
        incr diodes
    }
}
verdict "gate inputs" [expr {$inputs > 0 && ![llength $untied]}] \
    "[expr {$inputs - [llength $untied]}] of $inputs tied low by a tie cell of their set[first $untied]"
verdict "gate outputs" [expr {$outputs > 0 && ![llength $driving]}] \
    "[expr {$outputs - [llength $driving]}] of $outputs open[first $driving]"
verdict "diodes" [expr {$diodes > 0 && ![llength $joined]}] \
    "[expr {$diodes - [llength $joined]}] of $diodes joined to nothing[first $joined]"

# the internal reset, as the reset synchronizer's bypass drives it
set bypass {}
foreach inst [$block getInsts] {
    if {[string match *$::env(SPARE_RESET_CELL) [$inst getName]]} {
        lappend bypass [$inst getName]
    }
}
verdict "internal reset" [expr {[llength $bypass] == 1}] \
    "cells named $::env(SPARE_RESET_CELL): [expr {[llength $bypass] ? [join [lrange $bypass 0 4] {, }] : {none}}]"
set reset_source "pin [lindex $bypass 0]/$::env(SPARE_RESET_PIN)"

# Spare flops: on a chain, data tied low, scan enable and reset from the
# block's nets, and the clock of their set's gate. Buffers and inverter pairs
# may stand on the scan enable and reset nets, and a flop's output may also be
# its set's gate enable.
set flops 0
set unchained {}
set data {}
set enables {}
set resets {}
set clocks {}
dict for {name entry} $spares {
    lassign $entry inst set_name member kind
    if {$kind ne "flop"} {
        continue
    }
    incr flops
    lassign [source_of [$inst findITerm SCD]] scan_source
    set from_chain [expr {[string match "port scan_in*" $scan_source]}]
    if {[regexp {^pin (.+)/Q$} $scan_source -> previous]} {
        set from_chain [expr {[[[$block findInst $previous] getMaster] findMTerm SCD] ne "NULL"}]
    }
    set net [[$inst findITerm Q] getNet]
    set stops {}
    if {$net ne "NULL"} {
        set stops [loads_of $net]
    }
    set to_chain [expr {[llength $stops] > 0}]
    foreach stop $stops {
        if {![regexp {^(port scan_out|pin .+/SCD$)} $stop] && $stop ne "pin ${set_name}_clock_gate_1/GATE"} {
            set to_chain 0
        }
    }
    if {!$from_chain || !$to_chain} {
        lappend unchained "$name from {$scan_source} to {[lrange $stops 0 2]}"
    }
    if {![tied_low [$inst findITerm D] $set_name]} {
        lappend data $name
    }
    lassign [source_of [$inst findITerm SCE]] source inverted
    if {$source ne "port scan_en" || $inverted} {
        lappend enables "$name {$source} inverted $inverted"
    }
    lassign [source_of [$inst findITerm RESET_B]] source inverted
    if {$source ne $reset_source || $inverted} {
        lappend resets "$name {$source} inverted $inverted"
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        lappend clocks "$name open"
        continue
    }
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [pin_name $pin]
        }
    }
    if {$driver ne "${set_name}_clock_gate_1/GCLK"} {
        lappend clocks "$name on [$net getName] from {$driver}"
    }
}
verdict "flop chains" [expr {$flops > 0 && ![llength $unchained]}] \
    "[expr {$flops - [llength $unchained]}] of $flops with the scan input from a chain and the output to the next scan input or a scan output[first $unchained]"
verdict "flop data" [expr {$flops > 0 && ![llength $data]}] \
    "[expr {$flops - [llength $data]}] of $flops tied low by a tie cell of their set[first $data]"
verdict "flop scan enables" [expr {$flops > 0 && ![llength $enables]}] \
    "[expr {$flops - [llength $enables]}] of $flops from port scan_en through buffers and inverter pairs[first $enables]"
verdict "flop resets" [expr {$flops > 0 && ![llength $resets]}] \
    "[expr {$flops - [llength $resets]}] of $flops from $reset_source through buffers and inverter pairs[first $resets]"
verdict "flop clocks" [expr {$flops > 0 && ![llength $clocks]}] \
    "[expr {$flops - [llength $clocks]}] of $flops on the gated clock of their set[first $clocks]"

# Spare clock gates hang on a leaf of the free tree, with no other gate above
# them. Buffers that the ECO stage adds ahead of a driver are part of the tree.
# The enable is held low in function mode, by a tie cell or by one of the set's
# flops, which resets to 0 and loads its tied-low data.
set gates 0
set tied_enables 0
set flop_enables 0
set gated {}
set depths {}
set leaves {}
set enables {}
set scan_enables {}
dict for {name entry} $spares {
    lassign $entry inst set_name member kind
    if {$kind ne "clock_gate"} {
        continue
    }
    incr gates
    lassign [source_of [$inst findITerm CLK]] source inverted cells
    if {$source ne "port clk" || $inverted} {
        lappend gated "$name {$source} inverted $inverted"
    } else {
        lappend depths $cells
        dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
    }
    set enable [$inst findITerm GATE]
    set holder ""
    if {[$enable getNet] ne "NULL"} {
        foreach pin [[$enable getNet] getITerms] {
            if {[$pin isOutputSignal] && [string match ${set_name}_flop_*/Q [pin_name $pin]]} {
                set holder [$pin getInst]
            }
        }
    }
    if {[tied_low $enable $set_name]} {
        incr tied_enables
    } elseif {$holder ne "" && [tied_low [$holder findITerm D] $set_name]} {
        incr flop_enables
    } else {
        lappend enables $name
    }
    lassign [source_of [$inst findITerm SCE]] source inverted
    if {$source ne "port scan_en" || $inverted} {
        lappend scan_enables "$name {$source} inverted $inverted"
    }
}
set depths [lsort -integer $depths]
verdict "clock gate clocks" [expr {$gates > 0 && ![llength $gated]}] \
    "[expr {$gates - [llength $gated]}] of $gates on the free tree with [lindex $depths 0] to [lindex $depths end] cells below port clk, [dict size $leaves] leaf nets[first $gated]"
verdict "clock gate enables" [expr {$gates > 0 && ![llength $enables]}] \
    "[expr {$gates - [llength $enables]}] of $gates held low, $tied_enables by a tie cell and $flop_enables by a flop of their set[first $enables]"
verdict "clock gate scan enables" [expr {$gates > 0 && ![llength $scan_enables]}] \
    "[expr {$gates - [llength $scan_enables]}] of $gates from port scan_en through buffers and inverter pairs[first $scan_enables]"

# masters and places against the floorplan database, by name
set floorplan_cells [file join $reports floorplan_cells.tsv]
if {![file readable $floorplan_cells]} {
    verdict "masters and places" 0 "$floorplan_cells is missing"
    finish
}
set file [open $floorplan_cells]
set lines [lrange [split [string trim [read $file]] \n] 1 end]
close $file
set missing {}
set resized {}
set moved {}
set unparsed {}
set listed {}
foreach line $lines {
    if {[llength [split $line \t]] != 5} {
        lappend unparsed $line
        continue
    }
    lassign [split $line \t] name master x y orientation
    dict set listed $name 1
    if {![dict exists $spares $name]} {
        lappend missing $name
        continue
    }
    set inst [lindex [dict get $spares $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized "$name [[$inst getMaster] getName] for $master"
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orientation} {
        lassign [$inst getLocation] routed_x routed_y
        lappend moved [format "%s at (%.2f, %.2f) %s for (%.2f, %.2f) %s" $name [microns $routed_x] [microns $routed_y] \
            [$inst getOrient] [microns $x] [microns $y] $orientation]
    }
}
set added {}
foreach name [dict keys $spares] {
    if {![dict exists $listed $name]} {
        lappend added $name
    }
}
verdict "masters and places" \
    [expr {[llength $lines] > 0 && ![llength $missing] && ![llength $resized] && ![llength $moved] && ![llength $added] && ![llength $unparsed]}] \
    "[llength $lines] spares in the floorplan, [llength $missing] missing[first $missing], [llength $resized] resized[first $resized], [llength $moved] moved[first $moved], [llength $added] not in the floorplan[first $added], [llength $unparsed] lines unparsed[first $unparsed]"

finish
