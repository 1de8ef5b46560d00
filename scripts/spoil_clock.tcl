# one register taken off its leaf and hung on the clock port's net
read_db $::env(SPOIL_LAYOUT)
set block [ord::get_db_block]
set register [$block findInst $::env(SPOIL_REGISTER)]
if {$register eq "NULL"} {
    error "no register $::env(SPOIL_REGISTER)"
}
set pin [$register findITerm CLK]
set root [[$block findBTerm $::env(SPOIL_CLOCK)] getNet]
$pin disconnect
$pin connect $root
write_db $::env(SPOIL_OUTPUT)
