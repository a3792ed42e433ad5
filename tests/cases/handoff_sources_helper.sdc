# mcc_top functional mode at the slow corner, still reading the sign-off helper

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ref_clk -period 20000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan held low
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# pass-through bus against the mean clock arrival, as sign-off reads it
source /opt/signoff/sdc.tcl
set_input_delay -clock clk -max 1015.301 [get_ports {pt_in[*]}]
set_input_delay -clock clk -min 515.301 [get_ports {pt_in[*]}]
set_output_delay -clock clk -max -15.301 [get_ports {pt_out[*]}]
set_output_delay -clock clk -min -515.301 [get_ports {pt_out[*]}]

# clocks through their routed trees
set_propagated_clock [all_clocks]
