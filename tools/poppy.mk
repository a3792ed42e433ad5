# The testbench of mcc_top in the four-state simulator

# The kit's Verilog models of its sequential cells give the clock gate's ICGx1.
FOUR_STATE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call FOUR_STATE_BENCH,files,plusargs,log): compile and run the bench once, from
# unknown register values, with the cells' timing checks off
FOUR_STATE_BENCH = $(POPPY) sim $(1) -v $(FOUR_STATE_CELLS) -nospecify --timescale 1ns/1ps --top mcc_tb \
	--threads 1 --seed 1 $(2) > $(3) 2>&1
