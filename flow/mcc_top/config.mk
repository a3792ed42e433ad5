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
# insertion delay of the slice's port registers at the slow corner
export SLICE_PORT_CLOCK_SLOW ?= $(PROJECT_DIR)/build/slice/abstract/mcc_slice_slow.port_clock
export SLICE_GDS ?= $(PROJECT_DIR)/build/slice/abstract/mcc_slice.gds
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_GDS = $(SLICE_GDS)

# cells: LVT first, so flops and clock buffers are LVT. SLVT is loaded in every
# step and barred in all but the swap after the tree (SLVT_SWAP_*, below).
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/rc.tcl
# DFFHQx4 has no scan twin. Scan flops and clock gates stay free for sizing.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_SL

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
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# placement
export PLACE_DENSITY = 0.50
export TABLE_DENSITY = 0.40
# density of the L2 request queues' regions beside their ports (place_units.tcl)
export L2_QUEUE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/place_units.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_ports.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_release.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# clock tree
# Our own trunk runs along the spine to a tap in each column (cts_pre.tcl), and
# the tree builder grows the trees below the taps with the slice's own buffer,
# so that the slices' insertion delays and the top's leaves track across corners.
# The skew bound keeps the builder from spending skew on setup, and the sink
# slew leaves room under the 60 ps limit at the typical corner.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export CLOCK_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_TRUNK_STEP = 80
export CTS_ARGS = -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
	-max_skew 20 -max_sink_slew 50 -apply_ndr half

# After the tree each slice clock pin gets a buffer, of the size in this list that
# comes nearest, or none where none comes nearer, that leaves the slice's port
# registers level with the top's registers on its boundary at the slow corner
# (clock_balance.tcl).
export CLOCK_BALANCE_SCENE = slow
export CLOCK_SLICE_TOLERANCE = 5
export CLOCK_SLICE_BUFFERS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L
# The registers and clock gates behind these inputs, on each leaf net where they
# stand more than the tolerance (ps) ahead of the mean clock arrival, get a buffer
# of one of the sizes above that delays them most without taking them more than
# the limit (ps) past the mean; sign-off allows 30 (clock_ports.tcl).
export CLOCK_LATE_PORTS = l2_*_req_ready
export CLOCK_LATE_TOLERANCE = 5
export CLOCK_LATE_LIMIT = 24

# repair after the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
# The margin follows the measured loss of hold slack from the placement
# estimate to sign-off's extraction on the same endpoints of release 1.1's
# layout (at most 9.5 ps at scan inputs and 2.1 ps at slice pins at the fast
# corner, run record power-01).
export HOLD_SLACK_MARGIN ?= 10
# hold uncertainty at the registers behind the pass-through and L2 inputs, for
# the repair after the tree only (cts_post.tcl)
export PORT_HOLD_UNCERTAINTY ?= 18
# The pass-through's east stage registers take their own. In stepping B, whose
# pt_in pins and east stage move west with the edge, five of them lost 25 ps of
# hold from the flow's estimate to sign-off's extraction at FF at 909 ps and
# missed by up to 4.7 ps (run record speed-02); stepping A's met hold there.
ifeq ($(STEPPING),b)
export PASS_HOLD_UNCERTAINTY ?= 28
else
export PASS_HOLD_UNCERTAINTY ?= $(PORT_HOLD_UNCERTAINTY)
endif
# Hold padding may take the kit's delay cells, one of which gives the delay of
# two or three buffers (cts_post.tcl).
export HOLD_DELAY_CELLS ?= HB*_ASAP7_75t_L HB*_ASAP7_75t_R
# The port buffers of the L2 return, pass-through and core descriptor inputs,
# whose budgets give no minimum delay, are delay cells that carry each bit's
# hold delay
# (flow/common/port_delay_cells.tcl).
export PORT_DELAY_INPUTS ?= l2_*_ret_data* pt_in* core*_req_desc*
export PORT_DELAY_CELL ?= HB3xp67_ASAP7_75t_R
# Routing took about 17 ps from the merge loop's paths into the pending
# entries' clock gates against the placement estimate (-5.8 ps after routing
# at SS with no margin), so setup is repaired with this much to spare.
export SETUP_SLACK_MARGIN ?= 20
# SLVT on the setup paths that need it, after the tree and before repair
# (flow/common/slvt_swap.tcl): up to the setup margin, chosen by the slack
# gained per cell swapped, within a share well under the 25% limit
export SLVT_SWAP_MARGIN ?= $(SETUP_SLACK_MARGIN)
export SLVT_SWAP_MAX_SHARE ?= 10

# routing: M1-M7 for signals; M8 and M9 carry the power mesh
# The repair at global route buffers every net into or over a slice against
# crosstalk that no limit asks for (13,400 buffers in 13,300 nets). Timing is
# repaired after the tree with margins at both corners, so that step is left out.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_pre.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export NUM_CORES = 4
