# Functional constraints with 800 ps of setup uncertainty, which leaves no
# path of the flat design enough time: flat_timing.tcl must fail on it.
source constraints/mcc_top/func.sdc
set_clock_uncertainty -setup 800 [get_clocks clk]
