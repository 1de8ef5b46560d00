source [file join [file dirname [info script]] macro_places.tcl]

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# pin order, from the middle of each edge outwards
set west [concat clk rst_n scan_en [bus scan_in 16] in_valid in_ready [bus in_data 64]]
set east [concat out_ready out_valid out_last [bus out_data 64] [bus scan_out 16]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set middle [expr {[$die yMax] / double($dbu) / 2}]

# the memories that stand on the west and east edges, from the floorplan's places
set master ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
    }
}
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set places [macro_places $left [expr {[$core yMin] / double($dbu)}] $right \
    [expr {[$core yMax] / double($dbu)}] $width $height $::env(MACRO_HALO)]

# west pins from the middle up to the lowest strip in the west column's upper
# half, east pins from the middle down to the highest strip in the east column's
# lower half; a strip that stands off the edge by a corridor still counts, since
# the pins' nets would fill its corridor
set clearance 20.0
set west_end [expr {2 * $middle}]
set east_end 0.0
dict for {name place} $places {
    lassign $place x y
    if {$x - $left < $width && $y > $middle} {
        set west_end [expr {min($west_end, $y - $clearance)}]
    }
    if {$right - ($x + $width) < $width && $y < $middle} {
        set east_end [expr {max($east_end, $y + $height + $clearance)}]
    }
}

# on Metal3 tracks
set track 0.42
set west_pitch [expr {($west_end - $middle) / [llength $west]}]
set east_pitch [expr {($middle - $east_end) / [llength $east]}]

set index 0
foreach pin $west {
    set y [expr {round(($middle + ($index + 0.5) * $west_pitch) / $track) * $track}]
    place_pin -pin_name $pin -layer Metal3 -location [list 0 $y] -force_to_die_boundary
    incr index
}
set index 0
foreach pin $east {
    set y [expr {round(($middle - ($index + 0.5) * $east_pitch) / $track) * $track}]
    place_pin -pin_name $pin -layer Metal3 -location [list $die_right $y] -force_to_die_boundary
    incr index
}
