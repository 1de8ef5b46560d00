read_db $::env(SPOIL_FLOORPLAN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# the standard cells give way to copies of one inverter whose area sets the
# starting utilization to the figure asked for
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set macro_area 0.0
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}

set master [[ord::get_db] findMaster sg13g2_inv_1]
set inverter [expr {double([$master getWidth]) * [$master getHeight]}]
set count [expr {int(round(($::env(SPOIL_UTILIZATION) * $core_area - $macro_area) / $inverter))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master spoil_$index
}

write_db $::env(SPOIL_OUTPUT)
puts [format "spoiled copy: %d cells removed, %d inverters, %.3f%% of the core" $removed $count \
    [expr {100 * ($macro_area + $count * $inverter) / $core_area}]]
