read_db $::env(SPOIL_LAYOUT)
set block [ord::get_db_block]

# One spare gate goes. Its dont_touch and that of its tie nets are lifted for
# the removal and put back on the nets after it.
set gate [$block findInst $::env(SPOIL_REMOVE)]
set nets {}
foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend nets $net
    }
}
$gate setDoNotTouch 0
odb::dbInst_destroy $gate
foreach net [lsort -unique $nets] {
    $net setDoNotTouch 1
}

# one spare pin loses its net
lassign [split $::env(SPOIL_OPEN) /] name pin
[[$block findInst $name] findITerm $pin] disconnect

write_db $::env(SPOIL_OUTPUT)
puts "spoiled copy: $::env(SPOIL_REMOVE) removed, $::env(SPOIL_OPEN) open"
