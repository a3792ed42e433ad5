# Flat design of the top and its slices at one corner and mode, with parasitics

proc flat_fail {message} {
    puts "$::flat_label: FAIL ($message)"
    exit 1
}

set flat_label [expr {[info exists ::flat_check] ? $::flat_check : "flat design"}]
foreach name {FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_TOP_SPEF FLAT_BLOCK_SPEFS FLAT_SDC FLAT_MODE FLAT_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flat_fail "$name is not set"
    }
}
set flat_label "$flat_label $::env(FLAT_TOP) $::env(FLAT_MODE) $::env(FLAT_CORNER)"
set block_spefs [dict create]
foreach pair $::env(FLAT_BLOCK_SPEFS) {
    lassign [split $pair =] module spef
    dict set block_spefs $module $spef
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) [dict values $block_spefs] $::env(FLAT_SDC)] {
    if {![file readable $file]} {
        flat_fail "cannot read $file"
    }
}

# libraries and netlists
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# parasitics, each block's file once for every copy
read_spef $::env(FLAT_TOP_SPEF)
set flat_blocks {}
dict for {module spef} $block_spefs {
    set copies [get_cells * -filter "ref_name == $module"]
    if {![llength $copies]} {
        flat_fail "no instance of $module in $::env(FLAT_TOP)"
    }
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $spef
        lappend flat_blocks [get_full_name $copy]
    }
}

# constraints of the mode, read as for the final layout
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Every driven load must see parasitics. A driver with loads that none of the
# files covers means that a netlist and its SPEF do not belong together; tie
# cells and unread inputs drive nothing and carry none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    flat_fail "cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set port [get_ports -quiet $name]
    set net [expr {[llength $port] ? [get_nets -quiet -of_objects $port] : [get_nets -quiet -of_objects [get_pins -quiet $name]]}]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    flat_fail "[llength $unannotated] drivers with loads but no parasitics: [lrange $unannotated 0 4]"
}
puts "$flat_label: [llength [get_cells -hierarchical *]] cells, blocks [join $flat_blocks {, }]"
