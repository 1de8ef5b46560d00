if {[info exists ::env(AREA_NETLIST)]} {
    foreach lef $::env(AREA_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(AREA_NETLIST)
    link_design $::env(AREA_TOP)
} else {
    read_db $::env(AREA_DATABASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# master families
proc family {master} {
    set name [$master getName]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        return spacer
    }
    if {[$master isBlock]} {
        return macro
    }
    if {$type eq "CORE_WELLTAP" || [string match *tap* $name]} {
        return tap
    }
    if {$type eq "CORE_ANTENNACELL" || [regexp {^sg13g2_antenna} $name]} {
        return antenna
    }
    switch -regexp -- $name {
        {^sg13g2_sdf[a-z]+_[0-9]+$} { return scan_flop }
        {^sg13g2_df[a-z]+_[0-9]+$} { return flop }
        {^sg13g2_dl[hl][a-z]*_[0-9]+$} { return latch }
        {^sg13g2_s?lgcp_[0-9]+$} { return clock_gate }
        {^sg13g2_tie(hi|lo)$} { return tie }
        {^sg13g2_buf_[0-9]+$} { return buffer }
        {^sg13g2_dlygate[0-9a-z]+_[0-9]+$} { return delay }
        {^sg13g2_inv_[0-9]+$} { return inverter }
        {^sg13g2_x(n)?or[0-9]_[0-9]+$} { return parity }
        {^sg13g2_(a[0-9]+oi?|o[0-9]+ai|and[0-9]|nand[0-9]b?|nor[0-9]b?|or[0-9]|mux[0-9]|ebufn|einvn)_[0-9]+$} { return logic }
    }
    return unknown
}

set families [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $families [$master getName]]} {
        dict set families [$master getName] [family $master]
    }
}
proc family_of {inst} {
    return [dict get $::families [[$inst getMaster] getName]]
}
proc is_register {inst} {
    return [expr {[family_of $inst] in {scan_flop flop}}]
}
proc add {name amount} {
    upvar 1 $name value
    if {![info exists value]} {
        set value 0
    }
    set value [expr {$value + $amount}]
}
proc value {name} {
    upvar 1 $name value
    if {[info exists value]} {
        return $value
    }
    return 0
}
proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc driver {net} {
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}
# the driving pin of a net, seen through buffers, delay cells and pairs of inverters
proc source {net} {
    for {set step 0} {$step < 64} {incr step} {
        set pin [driver $net]
        if {$pin eq ""} {
            return ""
        }
        set inst [$pin getInst]
        set kind [family_of $inst]
        if {$kind in {buffer delay}} {
            set net [[first_input $inst] getNet]
        } elseif {$kind eq "inverter"} {
            set before [driver [[first_input $inst] getNet]]
            if {$before eq "" || [family_of [$before getInst]] ne "inverter"} {
                return $pin
            }
            set net [[first_input [$before getInst]] getNet]
        } else {
            return $pin
        }
    }
    return ""
}
proc takes {inst register} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [source [$iterm getNet]]
            if {$pin ne "" && [$pin getInst] eq $register} {
                return 1
            }
        }
    }
    return 0
}
proc load_count {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            incr count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    return $count
}

# the clock gate above a register, or the free clock
proc gate_of {register} {
    set clock [$register findITerm CLK]
    if {$clock eq "NULL" || $clock eq ""} {
        return ""
    }
    set pin [source [$clock getNet]]
    if {$pin ne "" && [family_of [$pin getInst]] eq "clock_gate"} {
        return [$pin getInst]
    }
    return ""
}

# a net's source pin or port as a name, with a tilde for an odd count of
# inverters passed
proc source_name {net} {
    set inverted 0
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL" || $net eq ""} {
            break
        }
        set prefix [expr {$inverted ? "~" : ""}]
        set pin [driver $net]
        if {$pin eq ""} {
            set ports [$net getBTerms]
            if {[llength $ports]} {
                return "$prefix[[lindex $ports 0] getName]"
            }
            break
        }
        set inst [$pin getInst]
        switch -- [family_of $inst] {
            buffer - delay { }
            inverter { set inverted [expr {!$inverted}] }
            default { return "$prefix[$inst getName]/[[$pin getMTerm] getName]" }
        }
        set net [[first_input $inst] getNet]
    }
    return -
}

# the next value of a register as an expression of its hold cells, the
# single-load cells before them and the source pins beyond, with its own
# output as self
proc expression {register net depth} {
    set pin [source $net]
    if {$pin eq ""} {
        return [source_name $net]
    }
    set cell [$pin getInst]
    if {$cell eq $register} {
        return self
    }
    if {$depth > 2 || [family_of $cell] ni {logic parity inverter} || [load_count $cell] != 1} {
        return [source_name $net]
    }
    # the numbered inputs of a gate commute, a multiplexer's do not
    set master [[$cell getMaster] getName]
    set terms {}
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
            set input [[$iterm getMTerm] getName]
            if {![string match *mux* $master]} {
                regsub {[0-9]+$} $input {} input
            }
            lappend terms "$input=[expression $register [$iterm getNet] [expr {$depth + 1}]]"
        }
    }
    return "$master\([join [lsort $terms] ,]\)"
}

# hold multiplexers: the cell on a register's D pin that takes the register's
# own output, or that cell with the single-load cell before it that does
set hold_owner [dict create]
set register_info [dict create]
foreach inst [$block getInsts] {
    if {![is_register $inst]} {
        continue
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || $data eq ""} {
        continue
    }
    set pin [source [$data getNet]]
    set cells {}
    if {$pin ne ""} {
        set last [$pin getInst]
        if {[family_of $last] in {logic inverter} && ![dict exists $hold_owner [$last getName]]} {
            if {[family_of $last] eq "logic" && [takes $last $inst]} {
                set cells [list $last]
            } else {
                foreach iterm [$last getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set before [source [$iterm getNet]]
                    if {$before eq ""} {
                        continue
                    }
                    set cell [$before getInst]
                    if {[family_of $cell] in {logic inverter} && [load_count $cell] == 1 && [takes $cell $inst]
                        && ![dict exists $hold_owner [$cell getName]]} {
                        set cells [list $last $cell]
                        break
                    }
                }
            }
        }
    }
    foreach cell $cells {
        dict set hold_owner [$cell getName] [$inst getName]
    }

    # the clock branch, reset and data inputs that set the next value
    set gate [gate_of $inst]
    set inputs [expression $inst [$data getNet] 0]
    set reset [$inst findITerm RESET_B]
    set reset_source ""
    if {$reset ne "NULL" && $reset ne ""} {
        set reset_pin [source [$reset getNet]]
        if {$reset_pin ne ""} {
            if {[family_of [$reset_pin getInst]] eq "tie"} {
                set reset_source tie
            } else {
                set reset_source [source_name [$reset getNet]]
            }
        }
    }
    set clock_source [expr {$gate ne "" ? [$gate getName] : "free"}]
    dict set register_info [$inst getName] [list [expr {$gate ne "" ? [$gate getName] : "-"}] \
        [llength $cells] [expr {$reset_source eq "tie" ? "none" : "yes"}] [list $clock_source $reset_source {*}$inputs]]
}

# unit: the name's prefix, else the one unit that the loads belong to, else
# the one unit of the drivers, else shared
proc prefix {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}
proc load_units {inst} {
    global forward
    set name [$inst getName]
    if {[info exists forward($name)]} {
        return $forward($name)
    }
    set forward($name) {}
    set units {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set cell [$load getInst]
            set unit [prefix [$cell getName]]
            if {$unit ne ""} {
                lappend units $unit
            } else {
                lappend units {*}[load_units $cell]
            }
        }
    }
    set forward($name) [lsort -unique $units]
    return $forward($name)
}
proc driver_units {inst} {
    global backward
    set name [$inst getName]
    if {[info exists backward($name)]} {
        return $backward($name)
    }
    set backward($name) {}
    set units {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [driver [$iterm getNet]]
        if {$pin eq ""} {
            continue
        }
        set cell [$pin getInst]
        set unit [prefix [$cell getName]]
        if {$unit ne ""} {
            lappend units $unit
        } else {
            lappend units {*}[driver_units $cell]
        }
    }
    set backward($name) [lsort -unique $units]
    return $backward($name)
}
proc unit_of {inst} {
    set unit [prefix [$inst getName]]
    if {$unit ne ""} {
        return $unit
    }
    set units [load_units $inst]
    if {[llength $units] == 0} {
        set units [driver_units $inst]
    }
    if {[llength $units] == 1} {
        return [lindex $units 0]
    }
    return shared
}

# register group: the register's name without indices and cell suffix
proc group_of {name} {
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
    return $name
}

# tie cells by their loads
proc tie_kind {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set cell [$load getInst]
            if {[is_register $cell] && [[$load getMTerm] getName] in {RESET_B SET_B}} {
                return [list tie_reset [group_of [$cell getName]] [$cell getName]]
            }
            if {[family_of $cell] eq "macro"} {
                return [list tie_memory ""]
            }
        }
    }
    return [list tie_other ""]
}

# cells that the flow adds, by name
set flow_names {
    {^(input|output)[0-9]+$|^scan_(in|out)_buffer[0-9]+$} port
    {^hold[0-9]+$} hold
    {^(rebuffer|split|wire|fanout|load_slew|max_length|max_cap)[0-9]+$} repair
    {^(remap|clone)[0-9]+$} repair_logic
    {^(clkbuf|clkload|clkinv)_|^memory_clock_|^clock_delay[0-9]+$|^eco_[a-z]+_clock_(buffer|delay)[0-9]+$} tree
    {^ANTENNA_} antenna
}
proc kind_of {inst} {
    global flow_names hold_owner
    set name [$inst getName]
    set family [family_of $inst]
    if {[regexp {^spare_c[0-9]+_r[0-9]+_[a-z0-9_]+_[0-9]+$} $name] && $family ni {unknown spacer macro}} {
        return [list spare ""]
    }
    switch -- $family {
        scan_flop { return [list scan_flop [group_of $name]] }
        flop { return [list flop [group_of $name]] }
        latch { return [list latch [group_of $name]] }
        clock_gate { return [list clock_gate ""] }
        tie { return [tie_kind $inst] }
        antenna { return [list antenna ""] }
        tap { return [list tap ""] }
        unknown { return [list unclassified ""] }
    }
    foreach {pattern kind} $flow_names {
        if {[regexp $pattern $name]} {
            set fits [switch -- $kind {
                repair_logic { expr {$family in {logic inverter parity}} }
                antenna { expr {$family eq "antenna"} }
                default { expr {$family in {buffer delay inverter}} }
            }]
            if {$fits} {
                return [list $kind ""]
            }
            return [list unclassified ""]
        }
    }
    # synthesis cells, and those that an engineering change copies from a synthesis
    if {![regexp {^_[0-9]+_$|^eco_[a-z]+_[0-9]+$} $name] && [prefix $name] eq ""} {
        return [list unclassified ""]
    }
    if {[dict exists $hold_owner $name]} {
        set owner [dict get $hold_owner $name]
        return [list hold_mux [group_of $owner] $owner]
    }
    if {$family in {buffer delay}} {
        return [list synth_buffer ""]
    }
    return [list logic ""]
}

set kinds {
    scan_flop "scan flip-flops"
    flop "flip-flops"
    latch "latches"
    clock_gate "clock gates"
    hold_mux "hold multiplexers"
    logic "combinational logic"
    synth_buffer "synthesis buffers"
    repair_logic "repair, remapped logic"
    tie_reset "tie cells, register resets"
    tie_memory "tie cells, memory pins"
    tie_other "tie cells, other"
    port "port buffers"
    repair "repair buffers"
    hold "hold cells"
    tree "clock tree"
    antenna "antenna diodes"
    spare "spare cells"
    unclassified "unclassified"
}

# every instance once
set cells_file ""
if {[info exists ::env(AREA_CELLS)] && $::env(AREA_CELLS) ne ""} {
    set cells_file [open $::env(AREA_CELLS) w]
    puts $cells_file "name\tmaster\tarea\tkind\tunit\tgroup\towner\tgate\thold_cells\treset\tsignature"
}
set check_area 0.0
set check_count 0
set macro_area 0.0
set macro_count 0
set spacer_count 0
set unclassified {}
foreach inst [$block getInsts] {
    set family [family_of $inst]
    set area [area_of $inst]
    if {$family eq "spacer"} {
        incr spacer_count
        continue
    }
    if {$family eq "macro"} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        continue
    }
    set check_area [expr {$check_area + $area}]
    incr check_count
    lassign [kind_of $inst] kind group owner
    if {$kind eq "spare"} {
        set unit spares
    } elseif {$owner ne ""} {
        set unit [unit_of [$block findInst $owner]]
    } else {
        set unit [unit_of $inst]
    }
    add count($kind) 1
    add sum($kind) $area
    add unit_count($unit) 1
    add unit_sum($unit) $area
    add unit_kind($unit,$kind) $area
    if {$kind eq "unclassified"} {
        lappend unclassified "[$inst getName] ([[$inst getMaster] getName])"
    }
    if {$cells_file ne ""} {
        set details [list - - - -]
        if {[dict exists $register_info [$inst getName]]} {
            set details [dict get $register_info [$inst getName]]
            lset details end [join [lindex $details end] " "]
        }
        puts $cells_file [join [list [$inst getName] [[$inst getMaster] getName] [format %.4f $area] $kind $unit \
            $group [expr {$owner eq "" ? "-" : $owner}] {*}$details] \t]
    }
}
if {$cells_file ne ""} {
    close $cells_file
}

# by kind
puts [format "%-30s %12s %8s %7s" kind um2 cells share]
set total_area 0.0
set total_count 0
foreach {kind label} $kinds {
    set area [value sum($kind)]
    set cells [value count($kind)]
    set total_area [expr {$total_area + $area}]
    incr total_count $cells
    puts [format "%-30s %12.1f %8d %6.2f%%" $label $area $cells [expr {$check_area > 0 ? 100 * $area / $check_area : 0}]]
}
puts [format "%-30s %12.1f %8d" "total" $total_area $total_count]
puts [format "%-30s %12.1f %8d" "taps, apart" [value sum(tap)] [value count(tap)]]
puts [format "%-30s %12.1f %8d" "macros, apart" $macro_area $macro_count]
puts [format "%-30s %12s %8d" "fillers, excluded" - $spacer_count]
puts ""

# by unit, in groups of kinds
set columns {
    registers {scan_flop flop latch}
    gates {clock_gate}
    hold {hold_mux}
    logic {logic synth_buffer repair_logic}
    ties {tie_reset tie_memory tie_other}
    flow {port repair hold tree antenna}
    spares {spare}
    other {tap unclassified}
}
puts -nonewline [format "%-16s" unit]
foreach {column members} $columns {
    puts -nonewline [format " %11s" $column]
}
puts [format " %11s %7s" total cells]
foreach unit [lsort [array names unit_sum]] {
    puts -nonewline [format "%-16s" $unit]
    foreach {column members} $columns {
        set area 0.0
        foreach kind $members {
            set area [expr {$area + [value unit_kind($unit,$kind)]}]
        }
        puts -nonewline [format " %11.1f" $area]
    }
    puts [format " %11.1f %7d" $unit_sum($unit) $unit_count($unit)]
}
puts ""

foreach cell [lrange $unclassified 0 19] {
    puts "unclassified: $cell"
}
set failures 0
if {[llength $unclassified] > 0} {
    puts "FAIL  unclassified: [llength $unclassified] cells"
    incr failures
}
if {abs($total_area + [value sum(tap)] - $check_area) > 0.01 || $total_count + [value count(tap)] != $check_count} {
    puts [format "FAIL  totals: %.1f um2 in %d cells in the table, %.1f um2 in %d cells in the database" \
        $total_area $total_count $check_area $check_count]
    incr failures
}
puts [format "area by kind: %.1f um2 of standard cells in %d cells, macros %.1f um2" $check_area $check_count $macro_area]
if {$failures} {
    exit 1
}
