# Timing view of the routed slice at one corner, and its LEF abstract.
# Inputs: VIEW_ODB, VIEW_SPEF, VIEW_SDC, VIEW_CORNER, VIEW_LIBS, VIEW_OUT.
# Each corner is written in a session of its own: with several corners loaded,
# every view would take the slow corner's clock to output.

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The top drives these pins with its own cells, so the view is written without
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

# Clock insertion delay at the port registers: those behind every data input
# and ahead of every output, from the clock pin at this corner. The top's tree
# balances the slice clock pin against it (flow/mcc_top/clock_balance.tcl).
set port_ends {}
foreach port [all_inputs] {
    if {[regexp {^(clk|scan_en|scan_in.*)$} [get_full_name $port]]} continue
    lappend port_ends {*}[get_fanout -from $port -endpoints_only -flat]
}
foreach port [all_outputs] {
    if {[regexp {^scan_out.*$} [get_full_name $port]]} continue
    lappend port_ends {*}[get_fanin -to $port -startpoints_only -flat]
}
set port_registers [dict create]
foreach pin $port_ends {
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq ""} continue
    set clock_pin [lindex [get_pins -quiet -of_objects $inst -filter "is_register_clock"] 0]
    if {$clock_pin eq ""} continue
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "views: no clock arrival at [get_full_name $clock_pin]"
    }
    dict set port_registers [get_full_name $inst] [expr {($early + $late) / 2.0}]
}
set insertions [dict values $port_registers]
if {[llength $insertions] == 0} {
    error "views: no port registers"
}
set port_clock [open $::env(VIEW_OUT)/[[ord::get_db_block] getName]_$::env(VIEW_CORNER).port_clock w]
puts $port_clock "# written by flow/mcc_slice/views.tcl from the routed slice at the $::env(VIEW_CORNER) corner"
puts $port_clock "# port registers, mean, least and greatest clock insertion delay from the clock pin (ps)"
puts $port_clock [format "%d %.1f %.1f %.1f" [llength $insertions] \
    [expr {[tcl::mathop::+ {*}$insertions] / [llength $insertions]}] \
    [tcl::mathfunc::min {*}$insertions] [tcl::mathfunc::max {*}$insertions]]
close $port_clock

# the abstract does not depend on the corner
if {$::env(VIEW_CORNER) eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$design.lef
}
