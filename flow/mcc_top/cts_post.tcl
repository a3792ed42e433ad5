# After the tree: slice clock pins against their insertion delay, port budgets
# against the built tree, then design and timing repair
source [file join [file dirname $::env(TOP_OUTLINE_SCRIPT)] regions.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
source [file join [file dirname $::env(TOP_OUTLINE_SCRIPT)] clock_balance.tcl]
read_sdc $::env(TOP_SDC)

# The port buffers were held through the placement's own repair, so their sizes
# for the long wires to the pins are first chosen here.
repair_design
repair_holding_port_buffers
detailed_placement
