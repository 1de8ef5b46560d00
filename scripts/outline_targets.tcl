read_db $::env(TARGET_FLOORPLAN)
set block [ord::get_db_block]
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

# starting utilization: cells and macros over the core, as the floorplan holds them
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set highest $::env(UTILIZATION_MAX_START)
set lowest $::env(UTILIZATION_MIN_START)
set detail [format "%.2f%% (cells %.0f um2, %.2f%%, macros %.2f%%) against %.1f%% to %.1f%%" \
    [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}] [expr {100 * $cell_area / $core_area}] \
    [expr {100 * $macro_area / $core_area}] [expr {100 * $lowest}] [expr {100 * $highest}]]

# A figure outside the range passes only as an open row that says why. The
# outline is frozen, so the range bounds the cells that a revision may add.
set listed ""
if {[file exists $::env(PENDING)]} {
    set file [open $::env(PENDING)]
    foreach line [split [read $file] \n] {
        if {[regexp {^starting_utilization\s+(.*)$} $line -> reason]} {
            set listed $reason
        }
    }
    close $file
}
if {$macro_area > 0 && $utilization <= $highest && $utilization >= $lowest} {
    verdict "starting utilization" 1 $detail
} elseif {$macro_area > 0 && $listed ne ""} {
    puts "open  starting utilization: $detail, listed as starting_utilization"
} else {
    verdict "starting utilization" 0 "$detail, not listed"
}

# aspect ratio of the core, wider east-west
set ratio [expr {double([$core dx]) / [$core dy]}]
set target $::env(ASPECT_TARGET)
verdict "aspect ratio" [expr {abs($ratio / $target - 1) <= $::env(ASPECT_TOLERANCE)}] \
    [format "%.3f:1 (%.2f by %.2f um) against %.2f:1" $ratio \
        [expr {[$core dx] / double([$block getDbUnitsPerMicron])}] \
        [expr {[$core dy] / double([$block getDbUnitsPerMicron])}] $target]

if {$failures} {
    exit 1
}
