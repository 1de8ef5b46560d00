read_db $::env(SPOIL_DATABASE)
set block [ord::get_db_block]

# a synthesis cell under a name that no rule knows, and a cell of a master
# that has no kind
foreach inst [$block getInsts] {
    if {[regexp {^_[0-9]+_$} [$inst getName]]} {
        $inst rename stray_cell
        break
    }
}
odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sighold] stray_master

write_db $::env(SPOIL_OUTPUT)
