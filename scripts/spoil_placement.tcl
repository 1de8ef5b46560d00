read_db $::env(SPOIL_LAYOUT)
set block [ord::get_db_block]

# one cell moves east by one site
set inst [$block findInst $::env(SPOIL_INSTANCE)]
if {$inst eq "NULL"} {
    utl::error FLW 961 "spoiled copy: no instance $::env(SPOIL_INSTANCE)"
}
set site [[$inst getMaster] getSite]
if {$site eq "NULL"} {
    utl::error FLW 962 "spoiled copy: [$inst getName] has no site"
}
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [$site getWidth]}] $y
$inst setPlacementStatus $status

write_db $::env(SPOIL_OUTPUT)
puts "spoiled copy: [$inst getName] moved by [$site getWidth] database units from ($x, $y)"
