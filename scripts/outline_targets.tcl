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
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
set detail [format "%.1f%% (cells %.1f%%, macros %.1f%%) against %.0f%% within %.0f points" \
    [expr {100 * $utilization}] [expr {100 * $cell_area / $core_area}] [expr {100 * $macro_area / $core_area}] \
    [expr {100 * $target}] [expr {100 * $tolerance}]]

# the outline is frozen, so a later revision's cells can move the figure out
# of the band only with an open row that says so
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
if {$macro_area > 0 && abs($utilization - $target) <= $tolerance} {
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
