# Timing view of the routed top at one corner, and its LEF abstract.
# Inputs: VIEW_ODB, VIEW_SPEF, VIEW_SDC, VIEW_CORNER, VIEW_LIBS (the cells' and
# the slice's views at that corner), VIEW_OUT.
# Each corner is written in a session of its own: with several corners loaded,
# every view would take the slow corner's clock to output.

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The chip drives these pins with its own cells, so the view is written without
# the SDC's port driver, which would be counted into every arc. Scan stays
# free, so that the view has the shift arcs as well as the functional ones.
set sdc_in [open $::env(VIEW_SDC)]
set lines [split [read $sdc_in] \n]
close $sdc_in
set view_sdc $::env(VIEW_OUT)/views_$::env(VIEW_CORNER).sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $sdc_out

set ::env(FLOW_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) \
    $::env(VIEW_OUT)/${design}_$::env(VIEW_CORNER).lib

# the abstract does not depend on the corner
if {$::env(VIEW_CORNER) eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$design.lef
}
