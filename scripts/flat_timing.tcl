# Worst setup and hold slack of the flat design at one corner and mode
set flat_check "flat timing"
source [file join [file dirname [info script]] flat_design.tcl]

proc worst {delay} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        flat_fail "no constrained $delay path"
    }
    set end [lindex $ends 0]
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set failed 0
foreach {delay check} {max setup min hold} {
    lassign [worst $delay] slack from to
    if {![string is double -strict $slack]} {
        flat_fail "no $check slack"
    }
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    if {$slack < 0} {
        incr failed
    }
    puts [format "%s: %s worst %s slack %.1f ps, %s to %s" $flat_label $verdict $check $slack $from $to]
}

# path groups, for the record
report_tns
report_checks -path_delay min_max -group_path_count 3 -format end

if {$failed} {
    puts "$flat_label: FAIL"
    exit 1
}
puts "$flat_label: PASS"
