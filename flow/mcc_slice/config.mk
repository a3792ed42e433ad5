# mcc_slice on ASAP7

export PLATFORM = asap7
export DESIGN_NAME = mcc_slice
export DESIGN_NICKNAME = mcc_slice

SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SLICE_FLOW)/../..)
export FLOW_COMMON := $(PROJECT_ROOT)/flow/common

# synthesis
# The netlist comes from the project's synthesis step (SYNTH_NETLIST_FILES).
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/mcc_slice.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/mcc_slice/func.sdc
export SLICE_SDC = $(SDC_FILE)
export CORNER = WC
# LVT first, so flops and clock buffers are LVT. SLVT is loaded in every step
# and barred in all but the swap after the tree (SLVT_SWAP_*, below).
export ASAP7_USE_VT = LVT RVT SLVT

# The flow leaves scan_en free so that shift paths get hold repair (see func.sdc).
export FLOW_SCAN_FREE = 1

# DFFHQx4 has no scan twin. Scan flops and clock gates stay free for sizing.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_SL

# macros
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# floorplan
# The outline follows from the placed cell area (um2, taps and scan flops in,
# after global placement), so that the cells take SLICE_UTILIZATION percent of
# the core outside the two SRAM footprints. The floorplan check prints the
# area to set here. The middle channel between the SRAM keep-outs carries the
# write path and the hold-buffer strips, and the rows above the SRAMs carry
# the queue, the rotator and the fill port.
export SLICE_CELL_AREA ?= 1456
export SLICE_UTILIZATION = 50
export SLICE_ASPECT = 1.2209
export SLICE_MIN_MIDDLE = 20
export SLICE_MIN_TOP = 10
export SRAM_KEEP_OUT = 2
SLICE_OUTLINE := $(shell tclsh $(SLICE_FLOW)/outline.tcl $(SLICE_CELL_AREA) $(SLICE_UTILIZATION) \
	$(SLICE_ASPECT) $(SRAM_KEEP_OUT) $(SLICE_MIN_MIDDLE) $(SLICE_MIN_TOP))
export SLICE_WIDTH = $(word 1,$(SLICE_OUTLINE))
export SLICE_HEIGHT = $(word 2,$(SLICE_OUTLINE))
# The rows stop one row short of the north and south edges, so that the rails
# there lie inside the die and get their vias to the straps.
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = 0 $(word 3,$(SLICE_OUTLINE)) $(SLICE_WIDTH) $(word 4,$(SLICE_OUTLINE))
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export IO_CONSTRAINTS = $(SLICE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = $(SRAM_KEEP_OUT) $(SRAM_KEEP_OUT)
export MACRO_ROWS_HALO_X = $(SRAM_KEEP_OUT)
export MACRO_ROWS_HALO_Y = $(SRAM_KEEP_OUT)

# power grid
# M5 straps, which the pin placement also keeps clear of
export SLICE_STRAP_WIDTH = 0.12
export SLICE_STRAP_SPACING = 0.072
export SLICE_STRAP_PITCH = 5.4
export SLICE_STRAP_OFFSET = 0.3
export SLICE_SUPPLY_PIN_LAYER = M6
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/pdn_pins.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
# Only the inputs get port buffers. Each output is driven by its register's
# own cell, a few microns from the pin, and the top's budget of 500 or 600 ps
# leaves room for that cell's drive; an output buffer there only adds a cell
# (366 in all).
export BUFFER_PORTS_ARGS = -inputs
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Hold buffers for the SRAM inputs (about five for each) need a strip of this
# width beside each pin edge, which global placement fills to at most the
# given density.
export SRAM_HOLD_STRIP = 6.0
export SRAM_HOLD_DENSITY = 40
export PRE_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/hold_room.tcl

# scan chains, stitched by location after global placement
export SCAN_CHAINS = scan_in[0]:scan_out[0]:clk scan_in[1]:scan_out[1]:clk
export SCAN_COLUMN_UM = 6
export SCAN_SYNC_FIRST = *stage1_q*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(SLICE_FLOW)/place_repair.tcl

# clock tree
# One tree of BUFx12 for the flops and the clock gates. The skew bound keeps
# the tree builder from spending skew on setup, and the sink slew leaves room
# under the 60 ps limit at the typical corner.
export PRE_CTS_TCL = $(SLICE_FLOW)/cts_pre.tcl
export CTS_ARGS = -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
	-max_skew 20 -max_sink_slew 50 -apply_ndr half
export LAYER_PARASITICS_FILE = $(SLICE_FLOW)/rc.tcl

# The SRAM clock pins join the tree by a buffer of their own at the level this
# many buffers above the nearest flip-flop leaf, so that the SRAMs are clocked
# ahead of their registers (see cts_post.tcl). An SRAM that is clocked through
# a clock gate of its own joins there by that gate, at the size given here, in
# place of the buffer. The write registers sit behind their own clock gate and
# two buffers of the tree, so three levels, the root's branch, clock each SRAM
# ahead of its write data by more than the SRAM's 50 ps input hold, and its
# read data, launched earlier, gains the same.
export SRAM_CLOCK_LEAD_LEVELS ?= 3
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_GATE = ICGx5_ASAP7_75t_L

# repair after the tree
# Repair runs in POST_CTS_TCL, once the SDC has been read again with the tree
# built, so that the port budgets follow the clock arrival. Scan neighbours on
# one leaf meet hold by 5 to 15 ps of their own, so a larger hold margin would
# put a buffer on most SI pins.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/cts_post.tcl
# The margin follows the measured loss of hold slack from the placement
# estimate to sign-off's extraction on the same endpoints (at most 9.1 ps at
# the fast corner on release 1.1's routed slice, run records power-01 and
# mcc_slice-05; the wire from scan_in[0], which lost 23.4 ps, has its own
# uncertainty below), so that the repair after the
# tree alone meets hold and the repair at global routing, which added four
# buffers for each endpoint that it touched, is left out.
export HOLD_SLACK_MARGIN ?= 10
export SETUP_SLACK_MARGIN ?= 0
export SKIP_INCREMENTAL_REPAIR ?= 1
# hold uncertainty of the flops behind the scan inputs, for the repair after
# the tree only (cts_post.tcl)
export SCAN_IN_HOLD_UNCERTAINTY ?= 30
# Hold padding may take the kit's delay cells, one of which gives the delay of
# two or three buffers (cts_post.tcl).
export HOLD_DELAY_CELLS ?= HB*_ASAP7_75t_L HB*_ASAP7_75t_R
# SLVT on the setup paths that need it, after the tree and before repair
# (flow/common/slvt_swap.tcl): up to the setup margin, chosen by the slack
# gained per cell swapped, within a share well under the 25% limit
export SLVT_SWAP_MARGIN ?= $(SETUP_SLACK_MARGIN)
export SLVT_SWAP_MAX_SHARE ?= 10
# The port buffers of the data inputs, whose budgets give no minimum delay, are
# delay cells that carry each bit's hold delay (cts_post.tcl).
export PORT_DELAY_INPUTS ?= beat_data* core_req_desc*
export PORT_DELAY_CELL ?= HB3xp67_ASAP7_75t_R
