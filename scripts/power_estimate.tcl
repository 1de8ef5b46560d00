set period 5.88
set out $::env(POWER_OUT)
set database $::env(POWER_DATABASE)
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_views/lib/${sram}_typ_1p20V_25C.lib

if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/$sram.lef
    read_def $database
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "SPEF $::env(POWER_SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# workload activity of the RTL run, per bit
set cycles 0
set activity_file [open $::env(POWER_ACTIVITY)]
while {[gets $activity_file line] >= 0} {
    if {[regexp {^# cycles (\d+)} $line -> cycles]} continue
    lassign [split $line \t] signal bit toggles ones
    if {$signal eq "signal"} continue
    set bits($signal/$bit) [list $toggles $ones]
}
close $activity_file
if {$cycles == 0} { error "$::env(POWER_ACTIVITY) gives no cycle count" }

# density in transitions per ns and duty, from the toggles and the cycles at one
proc bit_activity {key} {
    global bits cycles period
    lassign $bits($key) toggles ones
    return [list [expr {double($toggles) / ($cycles * $period)}] [expr {double($ones) / $cycles}]]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# a netlist register is named after its RTL signal and bit, and a one-bit
# array element keeps its element index as the last index
proc register_key {name} {
    global bits
    regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} $name {} base
    if {[regexp {^(.*)\[(-?\d+)\]$} $base -> signal bit] && [info exists bits($signal/$bit)]} {
        return $signal/$bit
    }
    if {[info exists bits($base/0)]} {
        return $base/0
    }
    return ""
}

set block [ord::get_db_block]
foreach register [all_registers -cells] {
    set sequential([get_full_name $register]) 1
}

# clock network from the clock port, and the gate above each gated register
set clock_net [[$block findBTerm clk] getNet]
set queue [list [list $clock_net "" 0]]
set gated_nets {}
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net gate inverted
    if {$gate ne ""} { lappend gated_nets [list $net $gate $inverted] }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [plain [$inst getName]]
        if {[info exists sequential($name)]} {
            if {$gate ne ""} { set gated($name) $gate }
            continue
        }
        if {[info exists clock_cell($name)] || [[$inst getMaster] isBlock]} continue
        set clock_cell($name) 1
        set cell [get_lib_cells */[[$inst getMaster] getName]]
        set next_gate $gate
        set next_inverted $inverted
        if {[get_property $cell is_inverter]} {
            set next_inverted [expr {!$inverted}]
        } elseif {![get_property $cell is_buffer]} {
            set next_gate $name
            set next_inverted 0
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] $next_gate $next_inverted]
            }
        }
    }
}

set groups [open $out/groups.log w]
foreach name [lsort [array names sequential]] { puts $groups "GROUP sequential $name" }
foreach name [lsort [array names clock_cell]] { puts $groups "GROUP clock $name" }
foreach name [lsort [array names gated]] { puts $groups "GROUP gated $name" }
close $groups

# register outputs
set missing {}
set annotated 0
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[string match RM_* [get_property $register ref_name]]} {
        foreach pin [get_pins -of_objects $register -filter "direction == output"] {
            regexp {\[(\d+)\]$} [get_name $pin] -> bit
            set key $name.A_DOUT/$bit
            if {![info exists bits($key)]} { lappend missing $key; continue }
            lassign [bit_activity $key] density duty
            set_power_activity -pins $pin -density $density -duty $duty
            incr annotated
        }
        continue
    }
    # spare flops hold their reset value behind a shut gate in function mode
    if {[regexp {^spare_c[0-9]+_r[0-9]+_flop_[0-9]+$} $name]} {
        set_power_activity -pins [get_pins -of_objects $register -filter "direction == output"] -density 0 -duty 0
        incr annotated
        continue
    }
    set key [register_key $name]
    if {$key eq ""} { lappend missing $name; continue }
    lassign [bit_activity $key] density duty
    set_power_activity -pins [get_pins -of_objects $register -filter "direction == output"] -density $density -duty $duty
    incr annotated

    # without delays the D net holds the next cycle's Q, so it takes Q's
    # activity instead of the timer's guess from the cone's inputs. Behind a
    # clock gate this leaves out the changes of D while the gate is shut.
    set data_pin [get_pins -quiet $name/D]
    if {$data_pin eq ""} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $data_pin] -filter "direction == output"]
    if {[llength $driver] != 1 || [info exists sequential([get_full_name [get_cells -of_objects $driver]])]} continue
    set_power_activity -pins $driver -density $density -duty $duty
    incr annotated
}

# input ports; the clock comes from its definition
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    if {![regexp {^(.*)\[(\d+)\]$} $name -> signal bit]} { set signal $name; set bit 0 }
    if {![info exists bits($signal/$bit)]} { lappend missing $name; continue }
    lassign [bit_activity $signal/$bit] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    incr annotated
}

# tie cells, which the timer does not hold constant
foreach cell [get_lib_cells */*] {
    set cell_name [get_name $cell]
    foreach port [get_lib_pins -quiet */$cell_name/*] {
        set value [$port function]
        if {$value ne "0" && $value ne "1"} continue
        foreach inst [get_cells -quiet -filter "ref_name == $cell_name"] {
            set_power_activity -pins [get_pins [get_full_name $inst]/[get_name $port]] -density 0 -duty $value
        }
    }
}

# below a clock gate the timer would propagate the gate's enable as data, so
# every pin of the gated tree takes the gate's pulses in the RTL run instead.
# They come from the latch of the activity run's model of the gate.
foreach entry $gated_nets {
    lassign $entry net gate inverted
    if {[regexp {^spare_c[0-9]+_r[0-9]+_clock_gate_[0-9]+$} $gate]} {
        foreach iterm [$net getITerms] {
            set pin [get_pins [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            set_power_activity -pins $pin -density 0 -duty 0
        }
        continue
    }
    set key $gate.open/0
    if {![info exists bits($key)]} { lappend missing $key; continue }
    lassign $bits($key) toggles ones
    set pulses [expr {double($ones) / $cycles}]
    set density [expr {2.0 * $pulses / $period}]
    set duty [expr {$inverted ? 1.0 - $pulses / 2.0 : $pulses / 2.0}]
    foreach iterm [$net getITerms] {
        set pin [get_pins [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        set_power_activity -pins $pin -density $density -duty $duty
    }
}

if {[llength $missing] > 0} {
    puts "power_estimate: [llength $missing] pins have no RTL activity, first [lrange $missing 0 4]"
    exit 1
}

# instance power in the format of sign-off's table
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach class {sequential clock combinational macro} { set sum($class) 0.0 }
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list $name $cell {*}$power] \t]
    if {[string match RM_* $cell]} {
        set class macro
    } elseif {[info exists clock_cell($name)]} {
        set class clock
    } elseif {[info exists sequential($name)]} {
        set class sequential
    } else {
        set class combinational
    }
    set sum($class) [expr {$sum($class) + [lindex $power 3]}]
}
close $table

set total [expr {$sum(sequential) + $sum(clock) + $sum(combinational) + $sum(macro)}]
puts "power_estimate: $parasitics, $annotated pins from $cycles cycles, [array size gated] gated registers"
puts [format "POWER total %.3f mW" [expr {$total * 1e3}]]
foreach class {sequential clock combinational macro} {
    puts [format "POWER %s %.3f mW" $class [expr {$sum($class) * 1e3}]]
}
