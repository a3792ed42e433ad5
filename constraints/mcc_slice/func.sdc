# mcc_slice functional mode

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Sign-off holds scan_en low in this mode. The flow leaves it free so that the
# shift paths into the scan flops are timed at this clock and get hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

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
set core_inputs [get_ports {core_req_valid core_req_desc[*] core_fill_credit}]
set core_outputs [get_ports {core_req_ready core_fill_valid core_fill_data[*] core_fill_mask[*] core_fill_row[*] core_done_valid core_done_phase[*]}]
set spine_inputs [get_ports {rst_n lookup_ready beat_valid beat_data[*] beat_buffer beat_slot[*] beat_index[*] beat_last}]
set spine_outputs [get_ports {lookup_valid lookup_tile[*] lookup_phase[*] lookup_beats[*] lookup_partners[*] lookup_slot[*] release_valid release_buffer}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# core side: the top's 400 ps plus 100 ps for its port buffer strip
set_input_delay {*}$outside -max 500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# spine side: the top's wire to or from its register in the spine
set_input_delay {*}$outside -max 600 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# scan pins, as the top's budget in shift mode
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
