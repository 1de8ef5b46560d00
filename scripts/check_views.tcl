set part $::env(VIEW_CHECK_PART)
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

proc finish {} {
    global failures part
    if {$failures} {
        puts "$failures checks of the views failed ($part)"
        exit 1
    }
    puts "view checks pass ($part)"
    exit 0
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# ports of the final netlist's top module, one entry a bit: name direction
proc netlist_ports {path} {
    set text [read_text $path]
    if {![regexp {(?:^|\n)\s*module\s+(\S+)\s*\(([^;]*)\)\s*;} $text header module names]} {
        error "[file tail $path] has no module header"
    }
    set body [string range $text [string first $header $text]+[string length $header] end]
    set declared {}
    foreach line [split $body \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);\s*$} $line -> direction high low list]} {
            break
        }
        foreach name [split $list ,] {
            dict set declared [string trim $name] [list $direction $high $low]
        }
    }
    set ports {}
    set names [lmap name [split $names ,] {string trim $name}]
    foreach name $names {
        if {![dict exists $declared $name]} {
            error "[file tail $path]: port $name of $module has no declaration that this check reads"
        }
        lassign [dict get $declared $name] direction high low
        if {$high eq ""} {
            lappend ports $name $direction
            continue
        }
        set step [expr {$high >= $low ? -1 : 1}]
        for {set bit $high} {$bit != $low + $step} {incr bit $step} {
            lappend ports "$name\[$bit\]" $direction
        }
    }
    return [list $module $ports [dict filter $declared key {*}$names]]
}

# the edge that a box touches and its middle along that edge, in um from the die's corner
proc edge_place {x1 y1 x2 y2 width height tolerance} {
    if {abs($x1) <= $tolerance} {
        return [list west [expr {($y1 + $y2) / 2.0}]]
    } elseif {abs($y2 - $height) <= $tolerance} {
        return [list north [expr {($x1 + $x2) / 2.0}]]
    } elseif {abs($x2 - $width) <= $tolerance} {
        return [list east [expr {($y1 + $y2) / 2.0}]]
    } elseif {abs($y1) <= $tolerance} {
        return [list south [expr {($x1 + $x2) / 2.0}]]
    }
    return [list inside [expr {($x1 + $x2) / 2.0}]]
}

# routing layers of a technology LEF in order, each with its least spacing
proc routing_layers {path} {
    set number {-?[0-9]+(?:\.[0-9]+)?}
    set layers {}
    set layer ""
    foreach line [split [read_text $path] \n] {
        set line [string trim [lindex [split $line #] 0]]
        if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
            set layer $name
            set routing 0
            set table 0
            set spacings {}
        } elseif {$layer eq ""} {
            continue
        } elseif {$line eq "END $layer"} {
            if {$routing} {
                dict set layers $layer [expr {[llength $spacings] ? [tcl::mathfunc::min {*}$spacings] : ""}]
            }
            set layer ""
        } elseif {[regexp {^TYPE\s+ROUTING\s*;$} $line]} {
            set routing 1
        } elseif {[regexp "^SPACING\\s+($number)\\s*;$" $line -> value]} {
            lappend spacings $value
        } elseif {[regexp {^SPACINGTABLE\M} $line]} {
            set table 1
        } elseif {$table && [regexp "^WIDTH\\s+$number\\s+($number)" $line -> value]} {
            # the first row's first value holds at any width and run length
            lappend spacings $value
            set table 0
        }
    }
    return $layers
}

# parts of the box 0 0 width height that no box covers, as vertical slabs
proc uncovered {boxes width height} {
    set edges [list 0 $width]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend edges [expr {min(max($x1, 0), $width)}] [expr {min(max($x2, 0), $width)}]
    }
    set edges [lsort -integer -unique $edges]
    set boxes [lsort -integer -index 0 $boxes]
    set gaps {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x1 > $left} {
                break
            }
            if {$x2 >= $right} {
                lappend spans [list $y1 $y2]
            }
        }
        set reach 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y1 y2
            if {$y1 >= $height} {
                break
            }
            if {$y1 > $reach} {
                lappend gaps [list $left $reach $right [expr {min($y1, $height)}]]
            }
            set reach [expr {max($reach, $y2)}]
            if {$reach >= $height} {
                break
            }
        }
        if {$reach < $height} {
            lappend gaps [list $left $reach $right $height]
        }
    }
    return $gaps
}

if {$part eq "layout"} {
    set tolerance $::env(VIEW_PLACE_TOLERANCE)
    set supplies $::env(VIEW_SUPPLIES)
    set supply_layer $::env(VIEW_SUPPLY_LAYER)
    foreach name {VIEW_NETLIST VIEW_LEF VIEW_PINS VIEW_LAYOUT} {
        if {![file isfile $::env($name)]} {
            verdict "files" 0 "$::env($name) is missing"
            finish
        }
    }

    # ports of the final netlist
    lassign [netlist_ports $::env(VIEW_NETLIST)] module ports
    verdict "netlist ports" [expr {[dict size $ports] > 0}] "[dict size $ports] port bits of $module in [file tail $::env(VIEW_NETLIST)]"

    # pins and supply straps of the routed layout
    read_db $::env(VIEW_LAYOUT)
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set die_x [$die xMin]
    set die_y [$die yMin]
    set die_width [expr {[$die dx] / $dbu}]
    set die_height [expr {[$die dy] / $dbu}]
    set layout_pins {}
    set faults {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] != 1} {
            lappend faults "$name has [llength $boxes] shapes"
            continue
        }
        set box [lindex $boxes 0]
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] origin [list $die_x $die_y $die_x $die_y] {
            expr {($value - $origin) / $dbu}
        }]
        dict set layout_pins $name [list [[$box getTechLayer] getName] {*}[edge_place {*}$corners $die_width $die_height $tolerance]]
    }
    verdict "layout pins" [expr {![llength $faults]}] "[dict size $layout_pins] signal pins [lrange $faults 0 4]"
    set straps {}
    foreach supply $supplies {
        set net [$block findNet $supply]
        if {$net eq "NULL"} {
            verdict "layout supplies" 0 "no net $supply"
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $supply_layer || [$wire getWireShapeType] ne "STRIPE"} {
                    continue
                }
                dict lappend straps $supply [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] origin [list $die_x $die_y $die_x $die_y] {
                    format %.3f [expr {($value - $origin) / $dbu}]
                }]
            }
        }
    }

    # the abstract
    set lef_pins {}
    set obstructions {}
    set units 0
    set unparsed {}
    set macros {}
    set pin ""
    set layer ""
    set section ""
    set number {-?[0-9]+(?:\.[0-9]+)?}
    foreach line [split [read_text $::env(VIEW_LEF)] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^MACRO\s+(\S+)$} $line -> name]} {
            lappend macros $name
        } elseif {[regexp "^SIZE\\s+($number)\\s+BY\\s+($number)\\s*;$" $line -> width height]} {
            set size [list $width $height]
        } elseif {$section eq "" && [regexp {^DATABASE\s+MICRONS\s+([0-9]+)\s*;$} $line -> units]} {
        } elseif {[regexp {^PIN\s+(\S+)$} $line -> pin]} {
            dict set lef_pins $pin [dict create direction "" use "" rects {}]
            set section pin
        } elseif {$section eq "pin" && [regexp {^DIRECTION\s+(\S+)\s*;$} $line -> direction]} {
            dict set lef_pins $pin direction $direction
        } elseif {$section eq "pin" && [regexp {^USE\s+(\S+)\s*;$} $line -> use]} {
            dict set lef_pins $pin use $use
        } elseif {$section eq "pin" && [regexp {^PORT$} $line]} {
            set section port
        } elseif {$section in {port obstruction} && [regexp {^LAYER\s+(\S+)\s*;$} $line -> layer]} {
        } elseif {$section eq "port" && [regexp "^RECT\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s*;$" $line -> x1 y1 x2 y2]} {
            dict with lef_pins $pin {
                lappend rects [list $layer $x1 $y1 $x2 $y2]
            }
        } elseif {$section eq "obstruction" && $layer ne "" && [regexp "^RECT\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s*;$" $line -> x1 y1 x2 y2]} {
            dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
        } elseif {$section eq "port" && $line eq "END"} {
            set section pin
        } elseif {$section eq "pin" && $line eq "END $pin"} {
            set section ""
        } elseif {$section eq "" && $line eq "OBS"} {
            set section obstruction
            set layer ""
        } elseif {$section eq "obstruction" && $line eq "END"} {
            set section ""
        } elseif {$section eq "pin" && [regexp {^(ANTENNA\w+|SHAPE)\s} $line]} {
        } elseif {$section eq "" && [regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|END UNITS|FOREIGN|CLASS|ORIGIN 0 0 ;|SYMMETRY|END \S+|END LIBRARY)\M} $line]} {
        } else {
            lappend unparsed $line
        }
    }
    verdict "abstract read" [expr {![llength $unparsed] && $macros eq $module && [info exists size] && $units > 0}] \
        "macros '$macros', [dict size $lef_pins] pins, $units database units a micron, [llength $unparsed] lines not read [lrange $unparsed 0 2]"
    if {![info exists size]} {
        set size {0 0}
    }
    lassign $size width height
    verdict "abstract size" [expr {abs($width - $die_width) <= $tolerance && abs($height - $die_height) <= $tolerance}] \
        "SIZE $width x $height um, die $die_width x $die_height um"

    # the pin order file
    set order_pins {}
    set unparsed {}
    set lines [split [string trimright [read_text $::env(VIEW_PINS)] \n] \n]
    if {![string match "#*" [lindex $lines 0]] || [lindex $lines 1] ne "pin\tedge\tlayer\tplace_um"} {
        lappend unparsed "head: [lrange $lines 0 1]"
    }
    foreach line [lrange $lines 2 end] {
        set fields [split $line \t]
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]] || [dict exists $order_pins [lindex $fields 0]]} {
            lappend unparsed $line
            continue
        }
        dict set order_pins [lindex $fields 0] [lrange $fields 1 3]
    }
    verdict "pin order read" [expr {![llength $unparsed] && [dict size $order_pins]}] \
        "[dict size $order_pins] pins, [llength $unparsed] lines not read [lrange $unparsed 0 2]"

    # every netlist port on the same edge, layer and place in the layout, the abstract and the pin order
    set missing {layout {} abstract {} order {}}
    set moved {abstract {} order {}}
    set directions {}
    foreach {name direction} $ports {
        if {![dict exists $layout_pins $name]} {
            dict lappend missing layout $name
            continue
        }
        lassign [dict get $layout_pins $name] layer edge place
        if {![dict exists $lef_pins $name] || ![llength [dict get $lef_pins $name rects]]} {
            dict lappend missing abstract $name
        } else {
            if {[string tolower [dict get $lef_pins $name direction]] ne $direction} {
                lappend directions "$name [dict get $lef_pins $name direction]"
            }
            set rects [dict get $lef_pins $name rects]
            lassign [lindex $rects 0] lef_layer x1 y1 x2 y2
            lassign [edge_place $x1 $y1 $x2 $y2 $width $height $tolerance] lef_edge lef_place
            if {[llength $rects] != 1 || $lef_layer ne $layer || $lef_edge ne $edge || abs($lef_place - $place) > $tolerance} {
                dict lappend moved abstract [format "%s %s %s %.3f (layout %s %s %.3f)" $name $lef_edge $lef_layer $lef_place $edge $layer $place]
            }
        }
        if {![dict exists $order_pins $name]} {
            dict lappend missing order $name
        } else {
            lassign [dict get $order_pins $name] order_edge order_layer order_place
            if {$order_layer ne $layer || $order_edge ne $edge || abs($order_place - $place) > $tolerance} {
                dict lappend moved order [format "%s %s %s %.3f (layout %s %s %.3f)" $name $order_edge $order_layer $order_place $edge $layer $place]
            }
        }
    }
    set extra_layout [lmap name [dict keys $layout_pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]
    set extra_lef [lmap name [dict keys $lef_pins] {expr {[dict exists $ports $name] || $name in $supplies ? [continue] : $name}}]
    set extra_order [lmap name [dict keys $order_pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]
    verdict "layout pins of the netlist" [expr {![llength [dict get $missing layout]] && ![llength $extra_layout]}] \
        "[llength [dict get $missing layout]] ports without a pin [lrange [dict get $missing layout] 0 4], [llength $extra_layout] pins without a port [lrange $extra_layout 0 4]"
    verdict "abstract pins" [expr {![llength [dict get $missing abstract]] && ![llength $extra_lef] && ![llength $directions]}] \
        "[llength [dict get $missing abstract]] ports missing [lrange [dict get $missing abstract] 0 4], [llength $extra_lef] pins without a port [lrange $extra_lef 0 4], [llength $directions] directions differ [lrange $directions 0 4]"
    verdict "abstract pin places" [expr {![llength [dict get $moved abstract]]}] \
        "[llength [dict get $moved abstract]] of [dict size $ports] differ from the layout by edge, layer or more than $tolerance um [lrange [dict get $moved abstract] 0 4]"
    verdict "pin order" [expr {![llength [dict get $missing order]] && ![llength $extra_order]}] \
        "[llength [dict get $missing order]] ports missing [lrange [dict get $missing order] 0 4], [llength $extra_order] rows without a port [lrange $extra_order 0 4]"
    verdict "pin order places" [expr {![llength [dict get $moved order]]}] \
        "[llength [dict get $moved order]] of [dict size $ports] differ from the layout by edge, layer or more than $tolerance um [lrange [dict get $moved order] 0 4]"

    # supply pins of the abstract against the layout's straps
    foreach supply $supplies use {POWER GROUND} {
        set layout_straps [lsort [expr {[dict exists $straps $supply] ? [dict get $straps $supply] : {}}]]
        if {![dict exists $lef_pins $supply]} {
            verdict "abstract supply $supply" 0 "no pin $supply"
            continue
        }
        set lef_straps {}
        set others {}
        foreach rect [dict get $lef_pins $supply rects] {
            lassign $rect layer x1 y1 x2 y2
            if {$layer ne $supply_layer} {
                lappend others $rect
                continue
            }
            lappend lef_straps [lmap value [list $x1 $y1 $x2 $y2] {format %.3f $value}]
        }
        set lef_straps [lsort $lef_straps]
        set unmatched 0
        foreach strap $lef_straps other $layout_straps {
            if {$strap eq "" || $other eq "" || [tcl::mathfunc::max {*}[lmap a $strap b $other {expr {abs($a - $b)}}]] > $tolerance} {
                incr unmatched
            }
        }
        verdict "abstract supply $supply" [expr {[llength $layout_straps] && !$unmatched && ![llength $others] && [dict get $lef_pins $supply use] eq $use}] \
            "USE [dict get $lef_pins $supply use], [llength $lef_straps] $supply_layer shapes against [llength $layout_straps] straps, $unmatched unmatched, [llength $others] on other layers"
    }

    # the abstract's pins and obstructions in database units
    set layers [routing_layers $::env(VIEW_TECH_LEF)]
    set grid_width [expr {round($width * $units)}]
    set grid_height [expr {round($height * $units)}]
    set blocked {}
    dict for {layer rects} $obstructions {
        dict set blocked $layer [lmap rect $rects {lmap value $rect {expr {round($value * $units)}}}]
    }
    set shapes {}
    dict for {name pin} $lef_pins {
        foreach rect [dict get $pin rects] {
            dict lappend shapes [lindex $rect 0] [list $name {*}[lmap value [lrange $rect 1 4] {expr {round($value * $units)}}]]
        }
    }

    # no obstruction nearer to a pin than its layer's spacing
    set figures {}
    set near {}
    set clearances {}
    dict for {layer pins} $shapes {
        if {![dict exists $layers $layer] || [dict get $layers $layer] eq ""} {
            lappend near "$layer has no spacing in [file tail $::env(VIEW_TECH_LEF)]"
            continue
        }
        set spacing [dict get $layers $layer]
        set limit [expr {round($spacing * $units)}]
        set boxes [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}]
        set count 0
        foreach shape $pins {
            lassign $shape name x1 y1 x2 y2
            set nearest ""
            foreach box $boxes {
                lassign $box left bottom right top
                set dx [expr {max(0, $left - $x2, $x1 - $right)}]
                set dy [expr {max(0, $bottom - $y2, $y1 - $top)}]
                if {$dx * $dx + $dy * $dy < $limit * $limit && ($nearest eq "" || hypot($dx, $dy) < $nearest)} {
                    set nearest [expr {hypot($dx, $dy)}]
                }
            }
            if {$nearest ne ""} {
                incr count
                lappend near [format "%s %s %.3f um" $name $layer [expr {$nearest / $units}]]
            }
            dict lappend clearances $layer [list [expr {max($x1 - $limit, 0)}] [expr {max($y1 - $limit, 0)}] \
                [expr {min($x2 + $limit, $grid_width)}] [expr {min($y2 + $limit, $grid_height)}]]
        }
        lappend figures "$layer [llength $pins] pin shapes, [llength $boxes] obstructions, $count nearer than $spacing um"
    }
    verdict "abstract pin clearance" [expr {[llength $figures] && ![llength $near]}] "[join $figures {; }] [lrange $near 0 4]"

    # Obstructions and pin clearances must cover the die on every layer up to
    # the top routing layer, so that nothing else of the block is left open.
    set top $::env(VIEW_TOP_LAYER)
    set used [lrange [dict keys $layers] 0 [lsearch -exact [dict keys $layers] $top]]
    set counts {}
    set openings {}
    set open_area 0.0
    foreach layer $used {
        set boxes [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}]
        lappend counts "$layer [llength $boxes]"
        set cleared [expr {[dict exists $clearances $layer] ? [dict get $clearances $layer] : {}}]
        foreach gap [uncovered [concat $boxes $cleared] $grid_width $grid_height] {
            lassign $gap x1 y1 x2 y2
            set open_area [expr {$open_area + ($x2 - $x1) * ($y2 - $y1) / double($units) / $units}]
            lappend openings [list $layer {*}[lmap value $gap {format %.3f [expr {$value / double($units)}]}]]
        }
    }
    verdict "abstract obstruction cover" [expr {[llength $used] && ![llength $openings]}] \
        [format "%d layers up to %s, obstruction rectangles %s; %.3f um2 open beyond the pin clearances %s" \
            [llength $used] $top [join $counts {, }] $open_area [lrange $openings 0 2]]
    finish
}

# clock pins' insertion delay from report_clock_latency: rise_min rise_max fall_min fall_max
proc clock_insertion {options} {
    sta::redirect_string_begin
    report_clock_latency -digits 4 {*}$options
    set text [sta::redirect_string_end]
    set figures {}
    foreach edge {rise fall} {
        if {![regexp "$edge -> $edge\\n.*?\\n\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+latency\\n" $text -> early late]} {
            error "report_clock_latency gave no $edge latency: [string range $text 0 400]"
        }
        lappend figures $early $late
    }
    return $figures
}

proc clock_ports {} {
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks {*}[lmap source [get_property $clock sources] {get_full_name $source}]
    }
    return $clocks
}

# {kind port edge} -> ns: the setup and hold that each input asks for against the
# clock port, and the arrival of each output after it. A check counts from the
# port's own arrival and the clock's arrival at the register, without uncertainty
# and CRPR, which is what a model's arc holds.
proc port_figures {kinds {ports {}}} {
    set figures {}
    set clocks [clock_ports]
    if {![llength $ports]} {
        set ports [get_ports *]
    }
    foreach port $ports {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clocks} {
            continue
        }
        foreach kind $kinds {
            if {$kind in {setup hold} && $direction ne "input" || $kind in {latest earliest} && $direction ne "output"} {
                continue
            }
            set side [dict get {setup max hold min latest max earliest min} $kind]
            foreach edge {rise fall} {
                set value none
                if {$direction eq "input"} {
                    set ends [find_timing_paths -${edge}_from $port -path_delay $side -endpoint_path_count 1 -group_path_count 1000000]
                } else {
                    set ends [find_timing_paths -${edge}_to $port -path_delay $side -endpoint_path_count 100 -group_path_count 100]
                }
                foreach end $ends {
                    if {$direction eq "output"} {
                        set figure [expr {[$end data_arrival_time] * 1e9}]
                    } else {
                        if {[$end target_clk_path] eq "NULL"} {
                            continue
                        }
                        if {[$end is_output_delay]} {
                            error "$name reaches the output [get_full_name [get_property $end endpoint]] through logic"
                        }
                        set start [get_property [lindex [get_property $end points] 0] arrival]
                        set data [expr {[$end data_arrival_time] * 1e9 - $start}]
                        set clock [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e9}]
                        set margin [expr {[$end margin] * 1e9}]
                        set figure [expr {$side eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
                    }
                    if {$value eq "none" || ($kind eq "earliest" ? $figure < $value : $figure > $value)} {
                        set value $figure
                    }
                }
                dict set figures [list $kind $name $edge] $value
            }
        }
    }
    return $figures
}

# input pin -> the top of its tables in a timing model, its max_transition
proc model_slews {path} {
    set slews {}
    set pin ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            set direction ""
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
        } elseif {$pin ne "" && $direction eq "input" && ![dict exists $slews $pin] &&
                  [regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)\s*;} $line -> slew]} {
            dict set slews $pin $slew
        }
    }
    return $slews
}

proc write_figures {path figures} {
    set file [open $path w]
    dict for {key value} $figures {
        puts $file [join [list {*}$key [expr {$value eq "none" ? $value : [format %.5f $value]}]] \t]
    }
    close $file
}

set corner $::env(VIEW_CORNER)

if {$part eq "flat"} {
    foreach name {VIEW_LAYOUT VIEW_SPEF VIEW_SDC VIEW_LIBERTY} {
        if {![file isfile $::env($name)]} {
            verdict "files at $corner" 0 "$::env($name) is missing"
            finish
        }
    }
    foreach library $::env(VIEW_LIBRARIES) {
        read_liberty $library
    }
    read_db $::env(VIEW_LAYOUT)

    # The view's parasitics of this corner must cover every net. A spare
    # gate's output drives no net, so it has nothing to annotate.
    read_spef $::env(VIEW_SPEF)
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set open_outputs 0
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        set open "unread report: [string trim $text]"
    } else {
        set open {}
        foreach line [lrange [split [string trim $text] \n] 1 end] {
            set name [string trim $line]
            if {[string match Found* $name]} {
                break
            }
            if {$name eq ""} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
                incr open_outputs
            } else {
                lappend open $name
            }
        }
        if {[llength $open] + $open_outputs != $count} {
            set open "unread report: $count drivers reported, [expr {[llength $open] + $open_outputs}] listed"
        } else {
            set open [llength $open]
        }
    }
    verdict "parasitics at $corner" [expr {$open eq "0"}] \
        "[file tail $::env(VIEW_SPEF)], unannotated drivers: $open, outputs without a net: $open_outputs"

    # the constraints that the timing views were written from
    set ::clock_tree_built 1
    sta::redirect_string_begin
    set fault [catch {read_sdc $::env(VIEW_SDC)} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $text]
    verdict "constraints at $corner" [expr {!$fault && ![llength $warnings]}] "[file tail $::env(VIEW_SDC)] $message [lrange $warnings 0 2]"
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]

    # Checks keep the constraints' derates, as the model's checks do. Delays are
    # taken without them, because the model's delay arcs carry none and a top
    # applies its own.
    set figures [port_figures {setup hold}]

    # The model builds each input's tables with every other input at the top
    # of its own table. Setup is timed that way once more, one input at zero
    # slew at a time, so that the model can be held to it closely.
    set slews [model_slews $::env(VIEW_LIBERTY)]
    set inputs {}
    set missing {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in [clock_ports]} {
            continue
        }
        if {[dict exists $slews $name]} {
            lappend inputs [list $port [dict get $slews $name]]
        } else {
            lappend missing $name
        }
    }
    verdict "model slews at $corner" [expr {[llength $inputs] && ![llength $missing]}] \
        "[llength $inputs] inputs with the top of their tables in [file tail $::env(VIEW_LIBERTY)], [llength $missing] without [lrange $missing 0 4]"
    foreach input $inputs {
        set_input_transition [lindex $input 1] [lindex $input 0]
    }
    foreach input $inputs {
        lassign $input port slew
        set_input_transition 0 $port
        dict for {key value} [port_figures setup [list $port]] {
            dict set figures [lreplace $key 0 0 setup_as_modelled] $value
        }
        set_input_transition $slew $port
    }
    set_input_transition 0 [all_inputs]

    unset_timing_derate
    set figures [dict merge $figures [port_figures {latest earliest}]]
    lassign [clock_insertion {}] rise_min rise_max fall_min fall_max
    dict set figures {insertion_min clk rise} $rise_min
    dict set figures {insertion_max clk rise} $rise_max
    dict set figures {insertion_min clk fall} $fall_min
    dict set figures {insertion_max clk fall} $fall_max
    write_figures $::env(VIEW_FIGURES) $figures
    verdict "flat timing at $corner" [expr {[dict size $figures] > 4}] "[dict size $figures] figures in [file tail $::env(VIEW_FIGURES)]"
    finish
}

if {$part eq "model"} {
    foreach name {VIEW_LIBERTY VIEW_LEF VIEW_NETLIST VIEW_SDC VIEW_FIGURES} {
        if {![file isfile $::env($name)]} {
            verdict "files at $corner" 0 "$::env($name) is missing"
            finish
        }
    }

    # the model's conditions against its corner's cell library
    set conditions {}
    foreach library [list [lindex $::env(VIEW_LIBRARIES) 0] $::env(VIEW_LIBERTY)] {
        set head [string range [read_text $library] 0 20000]
        if {![regexp {library\s*\(\s*"?([^")]+)"?\s*\)} $head -> name] ||
            ![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage] ||
            ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> temperature]} {
            error "[file tail $library] states no library name, nominal voltage and temperature"
        }
        lappend conditions [list $name [expr {double($voltage)}] [expr {double($temperature)}]]
    }
    lassign $conditions cells model
    verdict "model conditions at $corner" [expr {[lrange $cells 1 2] eq [lrange $model 1 2] && [string match "*_$corner" [lindex $model 0]]}] \
        "[file tail $::env(VIEW_LIBERTY)] [lindex $model 0] at [lindex $model 1] V [lindex $model 2] C, cells at [lindex $cells 1] V [lindex $cells 2] C"

    # the model in a top that holds the block alone, with every port wired out
    lassign [netlist_ports $::env(VIEW_NETLIST)] module ports declared
    set top [file join $::env(VIEW_REPORTS) top_$corner.v]
    set file [open $top w]
    puts $file "module integration ([join [dict keys $declared] {, }]);"
    dict for {name declaration} $declared {
        lassign $declaration direction high low
        puts $file " $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}]$name;"
    }
    puts $file " $module u_block ([join [lmap name [dict keys $declared] {string cat .$name ($name)}] {, }]);"
    puts $file "endmodule"
    close $file

    read_lef $::env(VIEW_TECH_LEF)
    read_lef $::env(VIEW_LEF)
    read_liberty $::env(VIEW_LIBERTY)
    read_verilog $top
    sta::redirect_string_begin
    set fault [catch {link_design integration} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) \w+-\d+\].*$} $text]
    verdict "model link at $corner" [expr {!$fault && ![llength $warnings]}] "$message [lrange $warnings 0 2]"
    if {$fault} {
        finish
    }

    # The same constraints; only the block's inner pins, which a top cannot see,
    # may be missing.
    sta::redirect_string_begin
    set fault [catch {read_sdc $::env(VIEW_SDC)} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set warnings {}
    foreach warning [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $text] {
        if {![regexp {pin '[^']*/[^']*' not found} $warning]} {
            lappend warnings $warning
        }
    }
    verdict "model constraints at $corner" [expr {!$fault && ![llength $warnings]}] "$message [lrange $warnings 0 2]"
    set_propagated_clock [all_clocks]
    unset_timing_derate

    set figures [port_figures {setup hold latest earliest}]
    dict for {key value} $figures {
        if {[lindex $key 0] eq "setup"} {
            dict set figures [lreplace $key 0 0 setup_as_modelled] $value
        }
    }
    lassign [clock_insertion -include_internal_latency] rise_min rise_max fall_min fall_max
    dict set figures {insertion_min clk rise} $rise_min
    dict set figures {insertion_max clk rise} $rise_max
    dict set figures {insertion_min clk fall} $fall_min
    dict set figures {insertion_max clk fall} $fall_max
    write_figures [file join $::env(VIEW_REPORTS) model_$corner.tsv] $figures

    # each figure of the model against flat timing
    set flat {}
    foreach line [split [string trim [read_text $::env(VIEW_FIGURES)]] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 4 || !([string is double -strict [lindex $fields 3]] || [lindex $fields 3] eq "none")} {
            error "[file tail $::env(VIEW_FIGURES)]: line not read: $line"
        }
        dict set flat [lrange $fields 0 2] [lindex $fields 3]
    }
    set results {}
    foreach key [lsort -unique [concat [dict keys $flat] [dict keys $figures]]] {
        set kind [lindex $key 0]
        set have [expr {[dict exists $figures $key] ? [dict get $figures $key] : "none"}]
        set want [expr {[dict exists $flat $key] ? [dict get $flat $key] : "none"}]
        dict lappend results $kind [list $key $have $want]
    }
    # A model may be slower than flat timing on the safe side of each check, and
    # faster only by rounding. The insertion delay has no safe side, and setup
    # timed as the model builds it has none either.
    set optimism $::env(VIEW_OPTIMISM)
    set pessimism $::env(VIEW_PESSIMISM)
    foreach kind {setup setup_as_modelled hold latest earliest insertion_min insertion_max} sense {1 0 1 1 -1 0 0} {
        set compared 0
        set without {}
        set differ {}
        set gaps {}
        set worst {}
        foreach result [expr {[dict exists $results $kind] ? [dict get $results $kind] : {}}] {
            lassign $result key have want
            lassign $key - port edge
            if {$have eq "none" && $want eq "none"} {
                lappend without "$port $edge"
                continue
            }
            if {$have eq "none" || $want eq "none"} {
                lappend differ "$port $edge model $have flat $want"
                continue
            }
            incr compared
            set gap [expr {($sense == 0 ? 1 : $sense) * ($have - $want)}]
            lappend gaps $gap
            if {$gap < -$optimism || $gap > ($sense == 0 ? $optimism : $pessimism)} {
                lappend differ [format "%s %s model %.3f flat %.3f" $port $edge $have $want]
            }
            if {![llength $worst] || ($sense < 0 || $kind eq "insertion_min" ? $have < [lindex $worst 0] : $have > [lindex $worst 0])} {
                set worst [list $have $port $edge]
            }
        }
        if {!$compared} {
            verdict "$kind at $corner" 0 "no figure to compare, [llength $differ] differ [lrange $differ 0 4]"
            continue
        }
        verdict "$kind at $corner" [expr {![llength $differ]}] [format "%d values, model %+.1f to %+.1f ps from flat toward the safe side, worst %s %s %.3f ns; %d without timing %s; %d differ %s" \
            $compared [expr {[tcl::mathfunc::min {*}$gaps] * 1000}] [expr {[tcl::mathfunc::max {*}$gaps] * 1000}] \
            [lindex $worst 1] [lindex $worst 2] [lindex $worst 0] [llength $without] [lrange $without 0 3] [llength $differ] [lrange $differ 0 4]]
    }
    finish
}

error "VIEW_CHECK_PART is '$part', not layout, flat or model"
