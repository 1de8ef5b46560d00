read_db $::env(TARGET_ROUTED)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the layers that the block may use, by their routing level
set lowest [[$tech findLayer $::env(TARGET_LOWEST_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(TARGET_TOP_LAYER)] getRoutingLevel]
proc allowed {layer} {
    set level [$layer getRoutingLevel]
    expr {$level >= $::lowest && $level <= $::highest}
}

# signal wires, by path and by via
set used {}
set outside {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layers [list [$decoder getLayer]]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
            continue
        }
        foreach layer $layers {
            dict incr used [$layer getName]
            if {![allowed $layer]} {
                dict set outside [$net getName] [$layer getName]
            }
        }
    }
}

# supply straps and the block's pins
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$sbox getTechLayer]]
            }
            foreach layer $layers {
                if {![allowed $layer]} {
                    dict set outside [$net getName] [$layer getName]
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {![allowed [$box getTechLayer]]} {
                dict set outside "pin [$bterm getName]" [[$box getTechLayer] getName]
            }
        }
    }
}

set counts [join [lmap {name count} $used { list $name $count }] {, }]
if {[dict size $used] && ![dict size $outside]} {
    puts "pass  routing layers: nothing beyond $::env(TARGET_LOWEST_LAYER) to $::env(TARGET_TOP_LAYER); wire paths and via ends by layer: $counts"
} else {
    puts "FAIL  routing layers: [dict size $outside] nets or pins beyond $::env(TARGET_LOWEST_LAYER) to $::env(TARGET_TOP_LAYER) [lrange $outside 0 9]; wire paths and via ends by layer: $counts"
    exit 1
}
