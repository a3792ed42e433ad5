# mcc_top functional mode (times in ps, loads in fF)

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ref_clk -period 20000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Sign-off holds scan_en low in this mode. The flow leaves it free so that the
# shift paths into the scan flops are timed at this clock and get hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# core ports
set core_inputs [get_ports {core*_req_valid core*_req_desc[*] core*_fill_credit}]
set core_outputs [get_ports {core*_req_ready core*_fill_valid core*_fill_data[*] core*_fill_mask[*] \
    core*_fill_row[*] core*_done_valid core*_done_phase[*]}]
set_input_delay {*}$outside -max 400 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 400 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# L2 ports
set l2_inputs [get_ports {l2_*_req_ready l2_*_ret_valid l2_*_ret_hdr[*] l2_*_ret_data[*]}]
set l2_outputs [get_ports {l2_*_req_valid l2_*_req_data[*] l2_*_ret_credit}]
set_input_delay {*}$outside -max 550 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 550 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# pass-through bus
set_input_delay {*}$outside -max 500 [get_ports {pt_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {pt_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pt_out[*]}]

# cluster reset, synchronous to clk, with the budget of the west ports beside it
set_input_delay {*}$outside -max 550 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# time base reset, synchronous to ref_clk, timed like the other ports from the
# mean clock arrival at its registers
set ref_outside [at_mean_arrival ref_clk]
set_input_delay {*}$ref_outside -max 10000 [get_ports ref_rst_n]
set_input_delay {*}$ref_outside -min 0 [get_ports ref_rst_n]

# Scan ports carry nothing in this mode, and the specification gives them no budget
# here. 100 ps, about a tenth of the period, is left outside, so that the chains of the far slices,
# which cross the die to the west edge, close in this mode as well as in shift.
# Chain 7 holds the ref_clk flops and is timed on that clock.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
  if {$chain == 7} continue
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 100 [get_ports $clk_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside -max 100 [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$ref_outside -max 100 [get_ports {scan_in[7]}]
set_input_delay {*}$ref_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ref_outside -max 100 [get_ports {scan_out[7]}]
set_output_delay {*}$ref_outside -min 0 [get_ports {scan_out[7]}]

# The time base toggle and running flag cross into clk through two-flop
# synchronizers. Their skew is bounded to one clk period, and hold does not apply.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk]
