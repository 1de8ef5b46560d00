# Each memory clock is a branch of its own: a buffer driven from the net that
# clocks the memory's output-register gate, so that memory
# and output registers share the tree down to that gate and the memory leads
# them by the gate and its subtree, less the buffer. Where that net is full, or
# the lead falls short, the buffer moves up the tree one net at a time.
set block [ord::get_db_block]

# port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
lassign $::env(MEMORY_CLOCK_DERATES) ::clock_early ::clock_late
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set lead_least $::env(MEMORY_CLOCK_LEAD)
set lead_most $::env(MEMORY_CLOCK_LEAD_MOST)
set buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]

# the tree's cells are sized down for power within the registers' window first,
# so that the memories' branches are measured on the tree that stays
source [file join [file dirname [info script]] clock_leaves.tcl]
recover_clock_power $::env(CLOCK_TREE_CELLS) $::env(CLOCK_POWER_LEAF_SLEW) $::env(CLOCK_TREE_SLEW) \
    $::env(CLOCK_POWER_SPREAD) 3
estimate_parasitics -placement

# nominal arrival at the slow corner, from the late arrival that the derate scales
proc nominal_arrival {pin} {
    set pin [get_pins [string map {[ \[ ] \]} $pin]]
    return [expr {[get_property $pin arrival_max_rise] / $::clock_late}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the tree's nets above a gate's clock input, the nearest first
proc nets_above {net} {
    set nets [list $net]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || [$driver getInst] eq "NULL"} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
        lappend nets $net
    }
    return $nets
}

foreach entry $::memory_clock_pins {
    lassign $entry name net_name
    set wrapper [string range $name 0 end-[string length .u_macro]]
    set memory [$block findInst $name]
    set pin [$memory findITerm A_CLK]
    set gate [$block findInst $wrapper.u_output_gate.u_cell]
    if {$gate eq "NULL"} {
        utl::error FLW 922 "no output-register gate for $name"
    }

    # output registers of this memory and their earliest arrival
    set outputs {}
    foreach inst [$block getInsts] {
        if {[string match "$wrapper.output_reg*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend outputs "[$inst getName]/CLK"
        }
    }

    # The buffer stands beside the driver of the net that it taps and drives
    # the wire to the memory's clock pin on a net of its own, so that the
    # tree's net gains one short stub. Standing at the memory, it lengthened
    # the tapped net by about 1,000 um, and the registers on that net came
    # late (run r51).
    set label [string map {. _} $wrapper]
    set buffer [odb::dbInst_create $block $buffer_master memory_clock_$label]
    set clock_net [odb::dbNet_create $block memory_clock_${label}_pin]
    $clock_net setSigType CLOCK
    [$buffer findITerm X] connect $clock_net
    $pin connect $clock_net

    set chosen ""
    foreach tap [nets_above [[$gate findITerm CLK] getNet]] {
        set loads [expr {[llength [$tap getITerms]] - 1}]
        if {$loads >= $fanout_limit || [driver_of $tap] eq ""} {
            utl::report "Clock: $name passes over [$tap getName] with $loads loads"
            continue
        }
        set driver [driver_of $tap]
        [$buffer findITerm A] connect $tap
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set memory_arrival [nominal_arrival $name/A_CLK]
        set common [nominal_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set register_arrival 1e9
        foreach output $outputs {
            set register_arrival [expr {min($register_arrival, [nominal_arrival $output])}]
        }
        set lead [expr {$register_arrival - $memory_arrival}]
        set derated [expr {$::clock_early * ($register_arrival - $common) - $::clock_late * ($memory_arrival - $common)}]
        utl::report [format "Clock: %s tries %s with %d loads, lead %.3f ns, %.3f ns after derates" \
            $name [$tap getName] $loads $lead $derated]
        set chosen $tap
        if {$derated >= $lead_least} {
            break
        }
        [$buffer findITerm A] disconnect
    }
    if {$chosen eq "" || [[$buffer findITerm A] getNet] eq "NULL"} {
        utl::error FLW 921 "no net above the output gate of $name leads its output registers by $lead_least ns"
    }

    # A net high in the tree can lead by far more than the aim, and routing adds
    # to it (u_weight_bank3 in run r40: 0.70 ns). Buffers in series take the
    # lead back towards the aim, as long as it stays above it.
    set stage 0
    while {$lead > $lead_most} {
        incr stage
        set delay [odb::dbInst_create $block $buffer_master memory_clock_${label}_delay$stage]
        set delay_net [odb::dbNet_create $block memory_clock_${label}_stage$stage]
        $delay_net setSigType CLOCK
        set input [$buffer findITerm A]
        set tap [$input getNet]
        $input disconnect
        [$delay findITerm A] connect $tap
        [$delay findITerm X] connect $delay_net
        $input connect $delay_net
        $delay setLocation {*}[$buffer getLocation]
        $delay setPlacementStatus PLACED
        estimate_parasitics -placement
        set delayed [nominal_arrival $name/A_CLK]
        set delayed_lead [expr {$register_arrival - $delayed}]
        set delayed_derated [expr {$::clock_early * ($register_arrival - $common) - $::clock_late * ($delayed - $common)}]
        if {$delayed_derated < $lead_least} {
            $input disconnect
            [$delay findITerm A] disconnect
            [$delay findITerm X] disconnect
            $input connect $tap
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delay_net
            estimate_parasitics -placement
            break
        }
        set memory_arrival $delayed
        set lead $delayed_lead
        set derated $delayed_derated
        utl::report [format "Clock: %s delayed by buffer %d, lead %.3f ns, %.3f ns after derates" $name $stage $lead $derated]
    }
    utl::report [format "Clock: %s from %s, %.3f ns, output registers %.3f ns, lead %.3f ns, %.3f ns after derates" \
        $name [$chosen getName] $memory_arrival $register_arrival $lead $derated]
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
