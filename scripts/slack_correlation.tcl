# Worst slack at each timing endpoint of a placed or routed level, at one
# corner, for the comparison of the placement estimate with the extraction
# (scripts/slack_correlation.py). One corner a session.
# Inputs: CORR_ODB, CORR_LIBS, CORR_SDC, CORR_RC (wire parasitics script),
# CORR_SPEF (empty: estimate from the placement), CORR_DELAY (min or max),
# CORR_COUNT (most endpoints), CORR_OUT (tab-separated: endpoint, slack in ps).
foreach lib $::env(CORR_LIBS) {
    read_liberty $lib
}
read_db $::env(CORR_ODB)
source $::env(CORR_RC)
# the flow's constraints with the tree built, scan left free as the flow times it
set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
if {$::env(CORR_SPEF) eq ""} {
    estimate_parasitics -placement
    set source estimate
} else {
    read_spef $::env(CORR_SPEF)
    set source [file tail $::env(CORR_SPEF)]
}
set ends [find_timing_paths -path_delay $::env(CORR_DELAY) -group_path_count $::env(CORR_COUNT) \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
set out [open $::env(CORR_OUT) w]
puts $out "endpoint\tslack_ps"
set count 0
foreach path $ends {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        error "slack_correlation: no slack at [get_full_name $pin]"
    }
    puts $out "[get_full_name $pin]\t$slack"
    incr count
}
close $out
puts "slack_correlation: $count endpoints, $::env(CORR_DELAY) delay, parasitics from $source"
