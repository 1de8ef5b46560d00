source [file join [file dirname [info script]] .. flow base_instances.tcl]
read_db $::env(FINGERPRINT_DATABASE)
set block [ord::get_db_block]
set work $::env(FINGERPRINT_WORK)
file mkdir $work

# written: the instance list, its digest and its runs
if {[info exists ::env(FINGERPRINT_WRITE)]} {
    set lines [base_instance_lines $block]
    set digest [base_digest $lines [file join $work instances]]
    set out [open $::env(FINGERPRINT_WRITE) w]
    puts $out "instances [llength $lines]"
    puts $out "instance_digest $digest"
    puts $out "units [$block getDbUnitsPerMicron]"
    foreach bucket [base_buckets $lines $work] {
        puts $out "bucket [join $bucket]"
    }
    close $out
    puts "base instances: [llength $lines], digest $digest, list in [file join $work instances]"
    exit 0
}

# checked against a fingerprint
set fingerprint [base_fingerprint_read $::env(FINGERPRINT_CHECK)]
set reference [expr {[info exists ::env(FINGERPRINT_REFERENCE)] ? $::env(FINGERPRINT_REFERENCE) : ""}]
set difference [base_difference $block $fingerprint $work $reference]
if {$difference ne ""} {
    puts "FAIL  base instances: $::env(FINGERPRINT_DATABASE) differs from $::env(FINGERPRINT_CHECK): $difference"
    exit 1
}
puts "pass  base instances: [dict get $fingerprint instances] instances with digest [dict get $fingerprint instance_digest] as in $::env(FINGERPRINT_CHECK)"
