read_db $::env(SPOIL_FLOORPLAN)
set block [ord::get_db_block]

# the field is built again on a denser grid, as a revision that adds sets
# after the outline was frozen would
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
if {!$removed} {
    utl::error FLW 951 "no spare cells in $::env(SPOIL_FLOORPLAN)"
}

set ::env(SPARE_COLUMNS) $::env(SPOIL_SPARE_COLUMNS)
set ::env(SPARE_ROWS) $::env(SPOIL_SPARE_ROWS)
source $::env(SPOIL_SPARES_SCRIPT)

write_db $::env(SPOIL_OUTPUT)
puts "spoiled copy: $removed spare cells removed, field of $::env(SPARE_COLUMNS) by $::env(SPARE_ROWS) sets built again"
