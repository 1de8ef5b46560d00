# timing and electrical repair on the routed layout, with parasitics extracted
# from its own wires, then routing again; the router's estimate before detailed
# routing misses the detours of the nets that leave the memory channels
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_DIR)/route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 nominal

proc extracted_slack {label} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(ECO_OUTPUT).$label.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    foreach corner {slow fast} {
        utl::report [format "ECO %s: %s setup %.3f ns, hold %.3f ns" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    report_checks -path_delay min_max -group_path_count 2 -format end
}

extracted_slack before

source [file join [file dirname [info script]] clock_leaves.tcl]
set block [ord::get_db_block]

# One full round sizes the clock tree's branches and then its leaves towards
# the middle of the registers' arrival range, on the extracted wires, repairs
# timing, and routes every net it changed again. A resized clock cell's net can
# take another path when it is routed again, so a second round measures and
# trims once more on the new wires. A delay round sizes no clock cell and only
# delays early registers before the timing repair, and an electrical round
# only repairs slews and loads.
proc eco_round {{mode full}} {
    global block
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental

    if {$mode eq "full"} {
        repair_clock_slews $::env(CLOCK_TREE_CELLS) $::env(CLOCK_LEAF_SLEW) $::env(CLOCK_TREE_SLEW)
        foreach pass {1 2} {
            trim_clock_branches $::env(CLOCK_TREE_CELLS) 3 0.01 $::env(CLOCK_TREE_SLEW)
            trim_clock_leaves $::env(CLOCK_TREE_CELLS) 3 0.01 $::env(CLOCK_LEAF_SLEW)
        }
        # tree cells are sized down for power where the registers stay within
        # the aim below the latest, and those still early are then delayed
        recover_clock_power $::env(CLOCK_TREE_CELLS) $::env(CLOCK_POWER_LEAF_SLEW) $::env(CLOCK_TREE_SLEW) \
            0 2 $::env(CLOCK_SPREAD_AIM)
    }
    if {$mode in {full delay}} {
        set registers {}
        foreach driver [clock_drivers] {
            lappend registers {*}[lindex $driver 1]
        }
        # A delayed register may come no later than a guard below the latest:
        # the nets that a round changes are timed without their new wires, and
        # once routed they brought delayed spare flops in above the rest (run
        # r63)
        set latest [lindex [leaf_arrivals $registers] end]
        delay_early_registers $::env(CLOCK_DELAY_BUFFER) [expr {$latest - $::env(CLOCK_SPREAD_AIM)}] \
            [expr {$latest - $::env(CLOCK_DELAY_GUARD)}] 2
        delay_memory_clocks $::env(MEMORY_CLOCK_BUFFER) $::env(MEMORY_CLOCK_ADVANCE_MOST) \
            $::env(MEMORY_CLOCK_LEAD) $::env(MEMORY_CLOCK_DERATES)
    }

    # sign-off's slow corner takes 12% more wire capacitance than the extraction
    # rules, which the slew, capacitance and setup margins cover
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    if {$mode in {full delay}} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

        # hold buffers split nets after the electrical repair, and the part
        # left at a weak register output can exceed the slew limit (run r34)
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    }

    # cells placed by the trim and the repair are legalized
    detailed_placement
    check_placement

    # the repair drops the wires of the nets it changes; nets of cells that the
    # trim resized or legalization moved lose theirs here, and all of them are
    # routed again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::report "ECO: [dict size $touched] nets routed again"

    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
    route_violations_again
}

# The incremental route can stop with violations among wires that it kept, on
# Metal5 and TopMetal1 over u_tile_store1 (runs r36 and r41: about 280). The
# nets named in the report lose their wires and are routed again, up to three
# times.
proc route_violations_again {} {
    global block
    foreach attempt {1 2 3} {
        set report [open $::env(ECO_DRC_REPORT)]
        set nets {}
        foreach line [split [read $report] "\n"] {
            if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
                foreach source $sources {
                    if {[string match net:* $source]} {
                        dict set nets [string range $source 4 end] 1
                    }
                }
            }
        }
        close $report
        if {[dict size $nets] == 0} {
            return
        }
        utl::report "ECO: [dict size $nets] nets with violations routed again, attempt $attempt"
        global_route -start_incremental
        foreach name [dict keys $nets] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
    }
}

eco_round
extracted_slack first
eco_round
extracted_slack second

# The cells that a round resizes are timed on their old wires, and once
# routed again they took the spread from the aim's 0.124 ns to 0.142 ns (run
# r64), and to 0.141 ns after a third full round (run r65). A last round on
# the routed tree only delays the registers that it left early, and touches
# no cell near the latest.
eco_round delay
extracted_slack delayed

# The nets that a round makes are priced only by estimate in its repair, and
# the router can take some of them, or their neighbours, around a memory (run
# r35: 1.65 ns behind a rebuffer, run r37: 1.38 ns at a register beside a tile
# store). Slews are repaired on the extracted wires of the last route until
# the worst keeps half the margin, in at most three rounds.
foreach round {1 2 3} {
    eco_round electrical
    extracted_slack electrical$round
    set worst [sta::max_slew_check_slack_limit]
    utl::report [format "ECO electrical round %d: worst slew slack %.0f%% of its limit" $round [expr {100 * $worst}]]
    if {$worst >= $::env(ECO_SLEW_MARGIN) / 200.0} {
        break
    }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extracted_slack after
write_db $::env(ECO_OUTPUT)
