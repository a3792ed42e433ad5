# Clock skew and insertion delay at the port registers of every slice boundary
set flat_check "clock report"
source [file join [file dirname [info script]] flat_design.tcl]

set limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 30.0}]

# CLOCK_REPORT_PAIRS names a file that gets every register pair (block,
# launch, capture, their insertion delays in ps), for diagnosis.
set pairs_out ""
if {[info exists ::env(CLOCK_REPORT_PAIRS)] && $::env(CLOCK_REPORT_PAIRS) ne ""} {
    set pairs_out [open $::env(CLOCK_REPORT_PAIRS) w]
}

# Latency of a register, midway between the early and late rising arrival at
# its clock pin; empty for a port.
set latencies [dict create]
proc register_latency {pin} {
    global latencies
    set inst [get_property -quiet $pin instance]
    if {$inst eq ""} {
        return ""
    }
    set name [get_full_name $inst]
    if {![dict exists $latencies $name]} {
        set clock_pin [lindex [get_pins -quiet -of_objects $inst -filter "is_register_clock"] 0]
        if {$clock_pin eq ""} {
            dict set latencies $name ""
        } else {
            set early [get_property $clock_pin arrival_min_rise]
            set late [get_property $clock_pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                flat_fail "no clock arrival at [get_full_name $clock_pin]"
            }
            dict set latencies $name [expr {($early + $late) / 2.0}]
        }
    }
    list $name [dict get $latencies $name]
}

proc summary {values} {
    if {![llength $values]} {
        return "none"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "%d registers, insertion %.1f ps mean, %.1f to %.1f" [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# The skew of a boundary is the largest clock difference of a launch and
# capture pair whose path crosses one of the slice's pins, in either direction.
set failed 0
foreach block $flat_blocks {
    set ends [find_timing_paths -through [get_pins $block/*] -path_delay min_max \
        -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint]
    set top_side [dict create]
    set block_side [dict create]
    set pairs 0
    set ports 0
    set worst ""
    foreach end $ends {
        lassign [register_latency [get_property $end startpoint]] launch launch_latency
        lassign [register_latency [get_property $end endpoint]] capture capture_latency
        if {$launch_latency eq "" || $capture_latency eq ""} {
            incr ports
            continue
        }
        incr pairs
        foreach {name latency} [list $launch $launch_latency $capture $capture_latency] {
            if {[string first "$block/" $name] == 0} {
                dict set block_side $name $latency
            } else {
                dict set top_side $name $latency
            }
        }
        set skew [expr {$capture_latency - $launch_latency}]
        if {$pairs_out ne ""} {
            puts $pairs_out [format "%s %s %s %.1f %.1f" $block $launch $capture $launch_latency $capture_latency]
        }
        if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
            set worst [list $skew $launch $capture]
        }
    }
    if {$worst eq ""} {
        flat_fail "no register pair across the pins of $block"
    }
    lassign $worst skew launch capture
    set verdict [expr {abs($skew) <= $limit ? "PASS" : "FAIL"}]
    if {$verdict ne "PASS"} {
        incr failed
    }
    puts "$flat_label: $block top side: [summary [dict values $top_side]]"
    puts "$flat_label: $block block side: [summary [dict values $block_side]]"
    puts [format "%s: %s %s worst skew %.1f ps (limit %.0f) over %d register pairs, %s to %s; %d paths from or to ports" \
        $flat_label $verdict $block $skew $limit $pairs $launch $capture $ports]
}

if {$pairs_out ne ""} {
    close $pairs_out
}
if {$failed} {
    puts "$flat_label: FAIL, $failed of [llength $flat_blocks] boundaries"
    exit 1
}
puts "$flat_label: PASS, [llength $flat_blocks] boundaries"
