# mcc_slice scan shift mode

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode is defined by scan_en high.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The landing SRAM has a typical view only, so it gets the wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# port electricals
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port groups
set data_inputs [get_ports {rst_n core_req_valid core_req_desc[*] core_fill_credit lookup_ready beat_valid beat_data[*] beat_buffer beat_slot[*] beat_index[*] beat_last}]
set data_outputs [get_ports {core_req_ready core_fill_valid core_fill_data[*] core_fill_mask[*] core_fill_row[*] core_done_valid core_done_phase[*] lookup_valid lookup_tile[*] lookup_phase[*] lookup_beats[*] lookup_partners[*] lookup_slot[*] release_valid release_buffer}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains: the top's 2.5 ns plus 0.5 ns for its wire from the west edge
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# functional ports keep their functional budgets
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 600 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
