# The base of a metal-only change is told by its placed instances: every
# standard cell, fill cell and memory with its master, place in database units
# and orientation, one line each and sorted by name.
proc base_instance_lines {block} {
    set lines {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    }
    return [lsort $lines]
}

proc base_digest {lines file} {
    set out [open $file w]
    puts -nonewline $out [join $lines \n]\n
    close $out
    return [lindex [exec sha256sum $file] 0]
}

# The fingerprint keeps a digest for each of about 128 runs of instances in
# name order, so that a difference can be traced to a run without the list.
proc base_buckets {lines folder} {
    set size [expr {max(1, ([llength $lines] + 127) / 128)}]
    set buckets {}
    for {set first 0} {$first < [llength $lines]} {incr first $size} {
        set part [lrange $lines $first [expr {$first + $size - 1}]]
        set name [lindex [split [lindex $part 0]] 0]
        lappend buckets [list $name [llength $part] [base_digest $part [file join $folder bucket]]]
    }
    return $buckets
}

proc base_fingerprint_read {file} {
    set fingerprint [dict create buckets {}]
    set in [open $file]
    foreach line [split [read $in] \n] {
        set fields [split [string trim $line]]
        switch -- [lindex $fields 0] {
            instances - instance_digest - units {
                dict set fingerprint [lindex $fields 0] [lindex $fields 1]
            }
            bucket {
                dict lappend fingerprint buckets [lrange $fields 1 3]
            }
        }
    }
    close $in
    foreach key {instances instance_digest units buckets} {
        if {![dict exists $fingerprint $key] || [dict get $fingerprint $key] eq ""} {
            utl::error FLW 951 "$file holds no $key"
        }
    }
    return $fingerprint
}

proc base_name {line} {
    return [lindex [split $line] 0]
}

proc base_place {line} {
    lassign [split $line] name master x y orient
    return "$master at ($x, $y) $orient"
}

# first line in which two sorted lists part, as a sentence
proc base_first_difference {expected actual} {
    set count [expr {max([llength $expected], [llength $actual])}]
    for {set index 0} {$index < $count} {incr index} {
        set was [lindex $expected $index]
        set now [lindex $actual $index]
        if {$was eq $now} {
            continue
        }
        if {$now eq "" || ($was ne "" && [string compare [base_name $was] [base_name $now]] < 0)} {
            return "[base_name $was] is missing, was [base_place $was]"
        }
        if {$was eq "" || [string compare [base_name $now] [base_name $was]] < 0} {
            return "[base_name $now] is new, [base_place $now]"
        }
        return "[base_name $now] is [base_place $now], was [base_place $was]"
    }
    return ""
}

# Compares placed instances with a fingerprint and returns "" when they agree.
# Otherwise the first differing instance is named from the reference list, when
# one is given whose digest is the fingerprint's, or else the first run of
# instances whose digest differs.
proc base_difference {block fingerprint folder {reference ""}} {
    set lines [base_instance_lines $block]
    set digest [base_digest $lines [file join $folder instances]]
    set units [$block getDbUnitsPerMicron]
    if {$digest eq [dict get $fingerprint instance_digest] && $units == [dict get $fingerprint units]} {
        return ""
    }
    set summary "[llength $lines] instances with digest $digest, not [dict get $fingerprint instances] with [dict get $fingerprint instance_digest]"
    if {$units != [dict get $fingerprint units]} {
        return "$summary, at $units database units a micron, not [dict get $fingerprint units]"
    }

    if {$reference ne "" && [file exists $reference]} {
        if {[lindex [exec sha256sum $reference] 0] eq [dict get $fingerprint instance_digest]} {
            set in [open $reference]
            set expected [split [string trimright [read $in] \n] \n]
            close $in
            return "$summary; first difference: [base_first_difference $expected $lines]"
        }
    }

    set buckets [dict get $fingerprint buckets]
    set index 0
    set part {}
    set parts {}
    foreach line $lines {
        while {$index + 1 < [llength $buckets] &&
               [string compare [base_name $line] [lindex $buckets [expr {$index + 1}] 0]] >= 0} {
            lappend parts $part
            set part {}
            incr index
        }
        lappend part $line
    }
    lappend parts $part
    while {[llength $parts] < [llength $buckets]} {
        lappend parts {}
    }
    foreach bucket $buckets part $parts {
        lassign $bucket first count expected
        if {[llength $part] == $count && [base_digest $part [file join $folder bucket]] eq $expected} {
            continue
        }
        set last [base_name [lindex $part end]]
        return "$summary; first difference among the instances from $first to $last ($count in the fingerprint, [llength $part] here)"
    }
    return "$summary; every run of instances agrees"
}
