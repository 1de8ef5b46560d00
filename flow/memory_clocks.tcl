# the memories' clock pins leave the clock net before the tree is built, so that
# the tree builder balances the registers alone; they join the tree again after
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    lappend ::memory_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
utl::report "Clock: [llength $::memory_clock_pins] memory clock pins held out of the tree"

# the tree's trunks run on Metal4 and Metal5 only, where the tree builder
# prices them; routed on any layer, they came out up to 155 ps faster than
# priced, by an amount that changed across the die, and undid the balance
set_routing_layers -clock Metal4-Metal5

# each port meets its own buffer alone: timing repair once rebuilt the logic
# behind in_data[50] onto the port's net
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni $clock_ports} {
        $net setDoNotTouch 1
    }
}
