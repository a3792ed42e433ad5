# mcc_top: OpenROAD-flow-scripts settings (asap7)

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR ?= $(abspath $(TOP_FLOW_DIR)/../..)
export FLOW_COMMON := $(PROJECT_DIR)/flow/common

# design
export PLATFORM = asap7
export DESIGN_NAME = mcc_top
export DESIGN_NICKNAME = mcc_top
export STEPPING ?= a
export FLOW_VARIANT = $(STEPPING)
export TOP_BUILD_DIR ?= $(PROJECT_DIR)/build/top

export SYNTH_NETLIST_FILES = $(TOP_BUILD_DIR)/synth/mcc_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/mcc_top/func.sdc
# the flow clears SDC_FILE before the clock tree step
export TOP_SDC = $(SDC_FILE)
# The flow leaves scan_en free so that shift paths get hold repair (see func.sdc).
export FLOW_SCAN_FREE = 1

# slice abstract and timing views, as the slice flow writes them
export SLICE_LEF ?= $(PROJECT_DIR)/build/slice/abstract/mcc_slice.lef
export SLICE_LIB_SLOW ?= $(PROJECT_DIR)/build/slice/abstract/mcc_slice_slow.lib
export SLICE_LIB_FAST ?= $(PROJECT_DIR)/build/slice/abstract/mcc_slice_fast.lib
export ADDITIONAL_LEFS = $(SLICE_LEF)

# cells: LVT first, so flops and clock buffers are LVT; SLVT is left out
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/rc.tcl
# DFFHQx4 has no scan twin. Scan flops and clock gates stay free for sizing.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*

# floorplan: the die follows from the slice outline (outline.tcl)
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(SLICE_LEF) $(STEPPING) die)
export CORE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(SLICE_LEF) $(STEPPING) core)
export TOP_OUTLINE_SCRIPT = $(TOP_FLOW_DIR)/outline.tcl
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan_pre.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
# The keep-outs are the channels' and strips' own, so the macro placer adds no halo.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54

# Scan: swap after the floorplan, stitch after the first global placement.
# Seven chains on clk, one on ref_clk; none may end on a synchronizer's first stage.
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export SCAN_CHAINS = $(foreach chain,0 1 2 3 4 5 6,scan_in[$(chain)]:scan_out[$(chain)]:clk) \
	scan_in[7]:scan_out[7]:ref_clk
export SCAN_COLUMN_UM = 12
export SCAN_SYNC_FIRST = *sync*.stage1_q*

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/place_units.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_ports.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_release.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# routing: M1-M7 for signals; M8 and M9 carry the power mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export NUM_CORES = 4
