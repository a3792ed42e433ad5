set env(MAX_ROUTING_LAYER) "M6"
set env(SLICE_UTILIZATION) "50"
set env(SRAM_KEEP_OUT) "2"
set env(SCAN_CHAINS) "scan_in[0]:scan_out[0]:clk scan_in[1]:scan_out[1]:clk"
