# lower-left corner and orientation of each memory, in microns, from the core
# outline, the memory's size and its halo
#
# every strip lies flat: the router finds no access to the Metal2 pins of a
# turned strip, which then run across the Metal2 tracks
proc macro_places {left bottom right top width height halo} {
    set core_width [expr {$right - $left}]
    set north [expr {$top - $height}]

    # the nets of a stack pass it at both ends, so the outer columns stand clear
    # of the core edge by a routing corridor; both strips of a stack end level,
    # so that neither narrows the mouth of the channel between them
    set corridor 20.0
    set gap [expr {($core_width - 3 * $width - 2 * $corridor) / 2.0}]

    # a stacked strip leaves a channel for the pins and wrapper registers of the one above
    set step [expr {$height + 90.0}]

    # north row, pins south onto the column feeder; south row, pins north onto the row feeder
    foreach index {0 1 2} {
        set x [expr {$left + $corridor + $index * ($width + $gap)}]
        dict set places u_act_bank$index [list $x $north R0]
        dict set places u_weight_bank$index [list $x $bottom MX]
    }

    # tile stores under the north-west strip, pins south onto the compressor and the gather
    dict set places u_tile_store0 [list [expr {$left + $corridor}] [expr {$north - $step}] R0]
    dict set places u_tile_store1 [list [expr {$left + $corridor}] [expr {$north - 2 * $step}] R0]

    # the fourth bank of each kind stacks on the corner strip of its row
    dict set places u_act_bank3 [list [expr {$right - $width - $corridor}] [expr {$north - $step}] R0]
    dict set places u_weight_bank3 [list [expr {$left + $corridor}] [expr {$bottom + $step}] MX]

    return $places
}
