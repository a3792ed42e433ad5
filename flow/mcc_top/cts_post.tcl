# After the tree: port budgets against the built tree, then setup and hold repair
source [file join [file dirname $::env(TOP_OUTLINE_SCRIPT)] regions.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
repair_holding_port_buffers
detailed_placement
