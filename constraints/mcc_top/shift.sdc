# mcc_top scan shift mode (times in ps, loads in fF)

# clocks: the tester drives both at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode is defined by scan_en high.
set_case_analysis 1 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains, chain 7 on ref_clk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
  if {$chain == 7} continue
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set ref_outside [at_mean_arrival ref_clk]
set_input_delay {*}$outside -max 2500 [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max 2500 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$ref_outside -max 2500 [get_ports {scan_in[7]}]
set_input_delay {*}$ref_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ref_outside -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$ref_outside -min 0 [get_ports {scan_out[7]}]

# functional ports keep their functional budgets
set core_inputs [get_ports {core*_req_valid core*_req_desc[*] core*_fill_credit}]
set core_outputs [get_ports {core*_req_ready core*_fill_valid core*_fill_data[*] core*_fill_mask[*] \
    core*_fill_row[*] core*_done_valid core*_done_phase[*]}]
set_input_delay {*}$outside -max 400 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 400 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set l2_inputs [get_ports {l2_*_req_ready l2_*_ret_valid l2_*_ret_hdr[*] l2_*_ret_data[*] rst_n}]
set l2_outputs [get_ports {l2_*_req_valid l2_*_req_data[*] l2_*_ret_credit}]
set_input_delay {*}$outside -max 550 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 550 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

set_input_delay {*}$outside -max 500 [get_ports {pt_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {pt_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pt_out[*]}]

set_input_delay {*}$ref_outside -max 5000 [get_ports ref_rst_n]
set_input_delay {*}$ref_outside -min 0 [get_ports ref_rst_n]

# The time base's toggle and running flag cross into clk through two-flop
# synchronizers, whose first stages take their scan inputs in this mode. The
# crossing keeps the functional bound of one clk period with no hold check, since
# the two clocks have trees of their own.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk]
