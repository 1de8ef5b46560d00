read_db $::env(SPOIL_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the net of one port loses its wires
set net [[$block findBTerm $::env(SPOIL_PORT)] getNet]
odb::dbWire_destroy [$net getWire]

# one memory moves north past the die's edge
set inst [$block findInst $::env(SPOIL_MACRO)]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 200 * $dbu}]
$inst setPlacementStatus FIRM

write_def $::env(SPOIL_DEF)
puts "spoiled copy: [$net getName] without wires, [$inst getName] 200 um north"
