# Setup repair after the placement's own sizing, so that the placed design is timed as repaired
source [file join [file dirname $::env(TOP_OUTLINE_SCRIPT)] regions.tcl]
repair_holding_port_buffers -setup
