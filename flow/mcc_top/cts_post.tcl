# After the tree: slice clock pins against their insertion delay, port budgets
# against the built tree, then design and timing repair
source [file join [file dirname $::env(TOP_OUTLINE_SCRIPT)] regions.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
source [file join [file dirname $::env(TOP_OUTLINE_SCRIPT)] clock_balance.tcl]
source [file join [file dirname $::env(TOP_OUTLINE_SCRIPT)] clock_ports.tcl]
read_sdc $::env(TOP_SDC)

# The port buffers were held through the placement's own repair, so their sizes
# for the long wires to the pins are first chosen here.
repair_design

# Input ports are timed from the register at the mean clock arrival. On the routed
# tree, the registers behind the pass-through and L2 inputs clock up to about 25 ps
# later against that register at the fast corner than the placement estimate
# gives, so their clock pins carry a hold uncertainty of PORT_HOLD_UNCERTAINTY, in
# place of the SDC's, while the flow repairs.
# The pass-through's registers take PASS_HOLD_UNCERTAINTY (see config.mk).
set port_registers {}
foreach {ports uncertainty} [list {pt_in*} $::env(PASS_HOLD_UNCERTAINTY) {l2_*} $::env(PORT_HOLD_UNCERTAINTY)] {
  set registers {}
  foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat] {
    lappend registers {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
  }
  set registers [lsort -unique $registers]
  set_clock_uncertainty -hold $uncertainty $registers
  lappend port_registers {*}$registers
  puts "repair: [llength $registers] registers behind $ports at $uncertainty ps of hold uncertainty"
}

# the data inputs' port buffers as delay cells
source $::env(FLOW_COMMON)/port_delay_cells.tcl

# Hold padding may take the kit's delay cells (HOLD_DELAY_CELLS), which the
# barred small sizes (*xp*) keep out of every other step: one of them gives the
# delay of two or three buffers.
if {$::env(HOLD_DELAY_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
# SLVT on the setup paths that need it, before the hold repair
source $::env(FLOW_COMMON)/slvt_swap.tcl

repair_holding_port_buffers
unset_clock_uncertainty -hold $port_registers
detailed_placement
