# Scratch change, not released: one set of spares joins two register outputs
# near it in an XOR2 into its first flop, and NANDs that with a third into its
# second flop. Its clock gate is opened by a spare inverter whose input stays
# tied low.
set spare_set spare_c4_r3

# registers near the set whose outputs can take one more load
set reach 150.0
set most_loads 3
set least_slack 1.0
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findInst ${spare_set}_flop_1] getLocation] set_x set_y
set candidates {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $set_x) + abs($y - $set_y)) / double($dbu)}]
    if {$distance > $reach} {
        continue
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
        continue
    }
    if {[llength [$net getITerms]] - 1 > $most_loads} {
        continue
    }
    set slack [get_property [get_pins "[$inst getName]/Q"] slack_max]
    if {$slack eq "INF" || $slack < $least_slack} {
        continue
    }
    lappend candidates [list $distance $net $slack [$inst getName]]
}
set candidates [lsort -real -index 0 $candidates]
if {[llength $candidates] < 3} {
    utl::error FLW 971 "scratch change: [llength $candidates] registers near $spare_set with few loads and slack, not three"
}
foreach candidate [lrange $candidates 0 2] {
    lassign $candidate distance net slack register
    puts [format "Scratch change: %s/Q, %d loads, %.1f um from %s, setup slack %.3f ns" $register \
        [expr {[llength [$net getITerms]] - 1}] $distance $spare_set $slack]
}
set first [lindex $candidates 0 1]
set second [lindex $candidates 1 1]
set third [lindex $candidates 2 1]

# Spare gates and tie nets are dont_touch, which forbids their edits, so the
# mark is lifted for each edit and set again after it.
proc reconnect {pin net} {
    global block spare_set
    lassign [split $pin /] cell name
    set inst [$block findInst ${spare_set}_$cell]
    set iterm [$inst findITerm $name]
    set held [$inst isDoNotTouch]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    $iterm connect $net
    $inst setDoNotTouch $held
}

set xor [odb::dbNet_create $block ${spare_set}_change_xor]
set nand [odb::dbNet_create $block ${spare_set}_change_nand]
set high [odb::dbNet_create $block ${spare_set}_change_high]

reconnect xor2_1/A $first
reconnect xor2_1/B $second
reconnect xor2_1/X $xor
reconnect flop_1/D $xor

reconnect nand2_1/A $xor
reconnect nand2_1/B $third
reconnect nand2_1/Y $nand
reconnect flop_2/D $nand

# the inverter's input stays on its tie cell, so its output is high
reconnect inv_1/Y $high
reconnect clock_gate_1/GATE $high

foreach net [list $xor $nand $high] {
    $net setDoNotTouch 1
}
