read_db $::env(LAYOUT)
set out [open $::env(NET_LIST) w]
foreach net [[ord::get_db_block] getNets] {
    puts $out [$net getName]
}
close $out
