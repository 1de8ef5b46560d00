source [file join [file dirname [info script]] macro_places.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo $::env(MACRO_HALO)

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set master [[lindex $macros 0] getMaster]

set places [macro_places \
    [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    $halo]

foreach inst $macros {
    # the wrapper's instance name, whatever the hierarchy separator
    if {![regexp {^(.+)[./]u_macro$} [$inst getName] -> wrapper] || ![dict exists $places $wrapper]} {
        utl::error FLW 901 "no place for the memory [$inst getName]"
    }
    lassign [dict get $places $wrapper] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# the corridors between memories and the core edge are kept free of cells for
# the nets that pass the memories there
set corridor_max [expr {4 * $halo * $dbu}]
foreach inst $macros {
    set box [$inst getBBox]
    set bottom [expr {[$box yMin] - $halo * $dbu}]
    set top [expr {[$box yMax] + $halo * $dbu}]
    set west [expr {[$box xMin] - [$core xMin]}]
    set east [expr {[$core xMax] - [$box xMax]}]
    if {$west > $halo * $dbu && $west <= $corridor_max} {
        odb::dbBlockage_create $block [$core xMin] $bottom [$box xMin] $top
    }
    if {$east > $halo * $dbu && $east <= $corridor_max} {
        odb::dbBlockage_create $block [$box xMax] $bottom [$core xMax] $top
    }
}

# The placer takes a strip as open to wires. Where a strip turns its back on a
# channel, it put that strip's registers, and the logic they share with the
# strip across, into the channel, and their nets went round the strip through
# the corridor or the channel's mouth. The back half of such a channel is
# therefore kept free of cells, and its other half holds the pins' registers.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            return [expr {[lindex [$iterm getAvgXY] 2] < $middle ? "south" : "north"}]
        }
    }
    utl::error FLW 902 "no signal pin on [$inst getName]"
}

set channel_max [expr {200 * $dbu}]
foreach lower $macros {
    set low [$lower getBBox]
    foreach upper $macros {
        set high [$upper getBBox]
        set gap [expr {[$high yMin] - [$low yMax]}]
        if {[$high xMin] != [$low xMin] || $gap <= 0 || $gap > $channel_max} {
            continue
        }
        set middle [expr {[$low yMax] + $gap / 2}]
        set lower_pins [pin_edge $lower]
        set upper_pins [pin_edge $upper]
        if {$lower_pins eq "north" && $upper_pins eq "north"} {
            set bottom $middle
            set top [$high yMin]
        } elseif {$lower_pins eq "south" && $upper_pins eq "south"} {
            set bottom [$low yMax]
            set top $middle
        } else {
            continue
        }
        odb::dbBlockage_create $block [$low xMin] $bottom [$low xMax] $top
        utl::info FLW 903 "channel below [$upper getName]: cells kept out of y [expr {$bottom / double($dbu)}] to [expr {$top / double($dbu)}] um"
    }
}
