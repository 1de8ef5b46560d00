set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}

# a flop whose reset pin a tie cell holds high has no reset
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
            return 0
        }
    }
    return 1
}

# each chain ends on the flop with a reset nearest its scan output, so that the
# output path is as short in function mode as any other register to port path,
# and the scan output is known from reset on
set chains $::env(SCAN_CHAINS)
set ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set candidates [lmap flop $flops {
        if {![has_reset [lindex $flop 0]]} {
            continue
        }
        list $flop [expr {abs([lindex $flop 1] - [$pin xMin]) + abs([lindex $flop 2] - [$pin yMin])}]
    }]
    if {![llength $candidates]} {
        utl::error FLW 911 "no flop with a reset is left to end scan chain $chain"
    }
    set nearest [lindex [lsort -integer -index 1 $candidates] 0 0]
    lappend ends [lindex $nearest 0]
    set flops [lsearch -all -inline -not -exact $flops $nearest]
}

# the rest in east-west bands, north first, each snaking north and south through
# columns about as wide as the band is tall
set flops [lsort -integer -decreasing -index 2 $flops]
set count [llength $flops]
set buffer [[ord::get_db] findMaster sg13g2_buf_1]

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $flops $first $last]
    set width [expr {max([lindex $band 0 2] - [lindex $band end 2], 40 * $dbu)}]

    set ordered {}
    foreach flop $band {
        set column [expr {[lindex $flop 1] / $width}]
        set height [expr {$column % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
        lappend ordered [list [lindex $flop 0] $column $height]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
    lappend ordered [list [lindex $ends $chain]]

    # Placement buffers the ports before the chains exist, so each scan input
    # gets its buffer here. Hold repair does not work on a port's own net, and
    # the first flop of a chain placed beside its port missed hold by 0.03 ns.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set start [odb::dbInst_create $block $buffer "scan_in_buffer$chain"]
    [$start findITerm A] connect [$port getNet]
    set source [odb::dbNet_create $block "scan_in_chain$chain"]
    [$start findITerm X] connect $source
    set pin [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer getHeight])}]
    $start setLocation $x $y
    $start setPlacementStatus PLACED

    foreach flop $ordered {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $source
        set output [$inst findITerm Q]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            $output connect $source
        }
    }

    # the last flop drives the scan output through a buffer, in place of the tie cell
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set end [odb::dbInst_create $block $buffer "scan_out_buffer$chain"]
    [$end findITerm A] connect $source
    [$end findITerm X] connect $port_net
    $end setLocation {*}[[lindex $ordered end 0] getLocation]
    $end setPlacementStatus PLACED

    utl::report "Scan: chain $chain has [llength $ordered] flops"
}

# Timing-driven placement rebuffers the paths to the ports and can take away
# the buffers that placement put at them (every output of run r57 was driven
# from 250 to 450 um inside the die, and the hand-off timing models then read
# those outputs up to 8.5 ps early). Each signal port gets its buffer back at
# its pin, and the port's net is not touched again.
set port_buffer sg13g2_buf_1
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match "scan_*" $name]} {
        continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[regexp {^(input|output)[0-9]+$} [[$iterm getInst] getName]] && [llength [$net getITerms]] == 1} {
            set buffered 1
        }
    }
    if {$buffered || $name in $clock_ports} {
        continue
    }
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 5 * $dbu) / double($dbu)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 5 * $dbu) / double($dbu)}]
    set kind [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
    if {$kind eq "input"} {
        insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location [list $x $y] -buffer_name input
    } else {
        insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location [list $x $y] -buffer_name output
    }
    $net setDoNotTouch 1
    utl::report "Scan: port $name buffered again at its pin"
}
