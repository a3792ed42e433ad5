# Worst setup slack of the paths that the design review names: the merge loop
# and each stage of the return path. With REVIEW_ODB set it reads a placed top
# (REVIEW_LIBS, REVIEW_SDC; slice by its timing view, placement parasitics);
# otherwise the flat routed design of flat_design.tcl. Prints one line a group
# and exits 1 where a group has no path, since a figure must not go missing.

if {[info exists ::env(REVIEW_ODB)] && $::env(REVIEW_ODB) ne ""} {
    set flat_label "review paths placed $::env(REVIEW_CORNER)"
    proc flat_fail {message} {
        puts "$::flat_label: FAIL ($message)"
        exit 1
    }
    foreach lib $::env(REVIEW_LIBS) {
        read_liberty $lib
    }
    read_db $::env(REVIEW_ODB)
    read_sdc $::env(REVIEW_SDC)
    estimate_parasitics -placement
    set slice_prefix "u_slice_*/"
} else {
    set flat_check "review paths routed"
    source [file join [file dirname [info script]] flat_design.tcl]
    set slice_prefix "u_slice_*/"
}

# clock pins and gate enables of the registers and clock gates under a pattern
proc ends_of {pattern} {
    set pins {}
    foreach cell [get_cells -quiet $pattern] {
        if {![get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} continue
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
    }
    return $pins
}
proc starts_of {pattern} {
    set pins {}
    foreach cell [get_cells -quiet $pattern] {
        if {![get_property $cell is_sequential]} continue
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    }
    return $pins
}

# group name, launch patterns, capture patterns
set groups [list \
    "merge loop" {u_lookup_arb.* u_pending.*} {u_pending.*} \
    "return: port register to return register" {u_l2_ret_*} {u_l2_ret_*} \
    "return: return register to spine and column 0 taps" {u_l2_ret_*} {u_xbar.*} \
    "return: spine register to taps" {u_xbar.*} {u_xbar.*} \
]
if {![info exists ::env(REVIEW_ODB)] || $::env(REVIEW_ODB) eq ""} {
    lappend groups "return: taps to slice input registers" {u_xbar.*} [list ${slice_prefix}u_landing.*]
}

set failed 0
foreach {name from_patterns to_patterns} $groups {
    set from {}
    foreach pattern $from_patterns {
        lappend from {*}[starts_of $pattern]
    }
    set to {}
    foreach pattern $to_patterns {
        lappend to {*}[ends_of $pattern]
    }
    if {![llength $from] || ![llength $to]} {
        puts "$flat_label: FAIL $name: no registers match"
        incr failed
        continue
    }
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "$flat_label: FAIL $name: no constrained path"
        incr failed
        continue
    }
    set path [lindex $paths 0]
    puts [format "%s: %s: worst setup slack %.1f ps, %s to %s" $flat_label $name \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
exit [expr {$failed > 0}]
