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

# The tree's nets stay off the lower layers, where they came out up to 155 ps
# faster than priced and undid the balance (run r10). They may take TopMetal1,
# the one vertical layer above a memory: with Metal4 and Metal5 alone, a leaf
# net whose loads lay on both sides of u_tile_store0 went round it on 227 um of
# wire, and its two output gates came 0.2 ns late (run r44).
set_routing_layers -clock Metal4-TopMetal1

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
