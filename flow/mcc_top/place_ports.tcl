# Port buffers, the core ports' ones in the strips between the die edge and the slice rows
source $::env(TOP_OUTLINE_SCRIPT)
source [file join [file dirname $::env(TOP_OUTLINE_SCRIPT)] regions.tcl]
set plan [outline::from_db]
set block [ord::get_db_block]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1

set_dont_use $::env(DONT_USE_CELLS)

# The scan stitch has already put a buffer at each chain's output. Those nets are
# held while the ports are buffered, so that no second buffer lands behind it.
set buffered [lmap inst [port_buffers $block scan_out*] {[[$inst findITerm Y] getNet] getName}]
foreach net $buffered {
  set_dont_touch [get_nets $net]
}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach net $buffered {
  unset_dont_touch [get_nets $net]
}
puts "place: [llength $buffered] scan outputs keep the stitch's buffer"

# The placer's timing mode removes every buffer that is not dont_touch, so the port
# buffers stay held through placement; place_repair.tcl frees them after its repair.
set held [port_buffers $block *]
foreach inst $held {
  set_dont_touch [$inst getName]
}
puts "place: [llength $held] port buffers"

set north {}
set south {}
for {set core 0} {$core < 8} {incr core} {
  foreach inst [port_buffers $block "core${core}_*"] {
    if {$core < 4} { lappend north $inst } else { lappend south $inst }
  }
}
set strip_x1 [expr {[dict get $plan east_edge_b] - $core_x0}]
set north_y [expr {[dict get $plan north_y] + [dict get $plan slice_height]}]
guide $block north_port_strip EXCLUSIVE [list $core_x0 $north_y $strip_x1 $core_y1] $north
guide $block south_port_strip EXCLUSIVE [list $core_x0 $core_y0 $strip_x1 [dict get $plan south_y]] $south
