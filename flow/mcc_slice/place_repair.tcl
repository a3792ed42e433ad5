# Setup repair on the placed netlist, with ideal clocks, ahead of legalization.
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
