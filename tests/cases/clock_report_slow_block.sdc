# Functional constraints with the clock tree of slice 3 made half again as
# slow, which moves its registers far from the top's: clock_report.tcl must
# fail on that boundary.
source constraints/mcc_top/func.sdc
set_timing_derate -early -clock -cell_delay 1.5 [get_cells u_slice_3/*]
set_timing_derate -late -clock -cell_delay 1.5 [get_cells u_slice_3/*]
