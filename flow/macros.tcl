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
