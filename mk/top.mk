# mcc_top: synthesis with the slice as a hardened block, floorplan, placement, early checks, picture

TOP_BUILD := build/top
TOP_REAL := $(realpath build)/top
TOP_STEPPING ?= a
TOP_RTL ?= $(addprefix rtl/,mcc_top.sv mcc_lookup_arb.sv mcc_pending.sv mcc_timebase.sv mcc_cfg.sv \
	mcc_l2_req.sv mcc_l2_ret.sv mcc_xbar.sv mcc_xbar_tap.sv mcc_passthru.sv mcc_reset_pipe.sv \
	mcc_clock_gate.sv mcc_sync.sv mcc_slice.sv)
TOP_SDC := constraints/mcc_top/func.sdc
TOP_CONFIG := $(CURDIR)/flow/mcc_top/config.mk
# sign-off configuration of each stepping: mcc_top (A) and mcc_top-b (B)
TOP_TOML = signoff/mcc_top$(if $(filter b,$(TOP_STEPPING)),-b).toml

# the slice's abstract and timing views, as the slice flow writes them
TOP_SLICE_VIEWS ?= build/slice/abstract
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/mcc_slice.lef
TOP_SLICE_LIB_SLOW ?= $(TOP_SLICE_VIEWS)/mcc_slice_slow.lib
TOP_SLICE_LIB_FAST ?= $(TOP_SLICE_VIEWS)/mcc_slice_fast.lib
TOP_SLICE_PORT_CLOCK_SLOW ?= $(TOP_SLICE_VIEWS)/mcc_slice_slow.port_clock
TOP_SLICE_GDS ?= $(TOP_SLICE_VIEWS)/mcc_slice.gds

TOP_ASAP7 := $(FLOW_HOME)/platforms/asap7
# SLVT views loaded everywhere, barred in synthesis (TOP_DONT_USE)
TOP_VT := L R SL
TOP_SS_LIBS = $(foreach vt,$(TOP_VT),\
	$(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
TOP_LEFS = $(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(TOP_VT),$(TOP_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Synthesis maps to plain flip-flops that have a scan twin; the swap after the
# floorplan makes them scan flops.
# SLVT cells are loaded but barred: only the swap after the clock tree uses them.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL

# synthesis
TOP_NETLIST := $(TOP_BUILD)/synth/mcc_top.v

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LEF)
	mkdir -p $(@D)
	SYNTH_TOP=mcc_top SYNTH_OUT=$(@D) SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(TOP_SS_LIBS)" SYNTH_MACRO_LIBS="$(TOP_SLICE_LIB_SLOW)" \
	SYNTH_LEFS="$(TOP_LEFS) $(TOP_SLICE_LEF)" SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	SYNTH_THREADS=$(PNR_THREADS) SYNTH_PARAMETERS="" SYNTH_BLACKBOXES=mcc_slice \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log || true

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# floorplan and placement, always from the netlist
TOP_WORK := $(TOP_REAL)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/mcc_top/$(TOP_STEPPING)
TOP_LOGS := $(TOP_WORK)/logs/asap7/mcc_top/$(TOP_STEPPING)
TOP_PNR = $(PNR_FLOW) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) STEPPING=$(TOP_STEPPING) \
	TOP_BUILD_DIR=$(TOP_REAL) SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) \
	SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) SLICE_LIB_SLOW=$(abspath $(TOP_SLICE_LIB_SLOW)) \
	SLICE_LIB_FAST=$(abspath $(TOP_SLICE_LIB_FAST)) SLICE_GDS=$(abspath $(TOP_SLICE_GDS)) \
	SLICE_PORT_CLOCK_SLOW=$(abspath $(TOP_SLICE_PORT_CLOCK_SLOW)) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-start
top-start: $(TOP_NETLIST)
	rm -rf $(TOP_RESULTS) $(TOP_LOGS) $(TOP_WORK)/objects/asap7/mcc_top/$(TOP_STEPPING) \
		$(TOP_WORK)/reports/asap7/mcc_top/$(TOP_STEPPING)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-floorplan
top-floorplan: top-start
	$(TOP_PNR) floorplan
	$(TOP_PNR) -j $(PNR_THREADS) all_defs

.PHONY: top-place
top-place: top-start
	$(TOP_PNR) place
	$(TOP_PNR) -j $(PNR_THREADS) all_defs
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_SDC=$(CURDIR)/$(TOP_SDC) \
	CHECK_LIBS="$(TOP_SS_LIBS) $(abspath $(TOP_SLICE_LIB_SLOW))" \
	$(call PNR_SCRIPT,flow/common/place_checks.tcl) \
	> $(TOP_LOGS)/3_checks.log 2>&1 || (cat $(TOP_LOGS)/3_checks.log; exit 1)
	tail -3 $(TOP_LOGS)/3_checks.log

# sign-off's constraint and tap checks on the placed layout
.PHONY: top-early
top-early:
	test -f $(TOP_RESULTS)/3_place.odb.def || (echo "top-early: no placed DEF, run make top-place"; exit 1)
	signoff run $(TOP_TOML) -D stepping=$(TOP_STEPPING) -D slice_views=$(TOP_SLICE_VIEWS) --early $(TOP_RESULTS)/3_place.odb.def \
		--out $(TOP_BUILD)/early

# picture of the routed layout, or of the placed one before routing
TOP_PICTURE = mcc_top$(if $(filter b,$(TOP_STEPPING)),-b).png
.PHONY: top-picture
top-picture:
	test -f $(TOP_RESULTS)/3_place.odb.def || (echo "top-picture: no placed DEF, run make top-place"; exit 1)
	mkdir -p $(TOP_BUILD)/picture
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS) $(abspath $(TOP_SLICE_LEF))" \
	PICTURE_DEF=$(or $(wildcard $(TOP_FINAL)/6_final.def),$(TOP_RESULTS)/3_place.odb.def) \
	PICTURE_PNG=$(TOP_BUILD)/picture/$(TOP_PICTURE) PICTURE_RESOLUTION=0.5 \
	openroad -no_init -exit flow/common/picture.tcl > $(TOP_BUILD)/picture/picture-$(TOP_STEPPING).log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/picture/picture-$(TOP_STEPPING).log; exit 1)
	@echo "picture: $(TOP_BUILD)/picture/$(TOP_PICTURE)"

# clock tree, routing and the final layout, each stage from the saved one
# before it and redone in full, since the flow's make file does not follow our
# hook scripts; a DEF of every stage for sign-off and the pictures
TOP_LATER = rm -f $(addprefix $(TOP_RESULTS)/,$(1)) $(addprefix $(TOP_LOGS)/,$(1))

.PHONY: top-cts
top-cts:
	test -f $(TOP_RESULTS)/3_place.odb || $(MAKE) --no-print-directory top-place
	$(call TOP_LATER,4_* 5_* 6_*)
	$(TOP_PNR) cts
	$(TOP_PNR) -j $(PNR_THREADS) all_defs
	grep -h "FLW-096\|FLW-097" $(TOP_LOGS)/4_1_cts.log

.PHONY: top-route
top-route:
	test -f $(TOP_RESULTS)/4_cts.odb || $(MAKE) --no-print-directory top-cts
	$(call TOP_LATER,5_* 6_*)
	$(TOP_PNR) route
	$(TOP_PNR) -j $(PNR_THREADS) all_defs
	grep -h "GRT-9010\|GRT-9011\|GRT-0018" $(TOP_LOGS)/5_1_grt.log | tail -3
	grep -h "Number of violations" $(TOP_LOGS)/5_2_route.log | tail -1

# final database, DEF, netlist, SPEF and the GDS merged with the slice's
.PHONY: top-gds
top-gds:
	test -f $(TOP_RESULTS)/5_route.odb || $(MAKE) --no-print-directory top-route
	test -f $(TOP_SLICE_GDS) || (echo "top-gds: no slice GDS $(TOP_SLICE_GDS)"; exit 1)
	$(call TOP_LATER,6_*)
	$(TOP_PNR) finish
	$(TOP_PNR) -j $(PNR_THREADS) all_defs

# Timing ECO on the routed top of the steppings in TOP_ECO_STEPPINGS, then the
# flow's final report and GDS merge in a folder of its own (stepping-eco); the
# flow's layout is read and never written. The setup target covers the 5.5 ps
# by which flat timing across the slices read stepping B's L2 ready paths
# worse than the top's own timing (run record mcc_top-07).
TOP_ECO_STEPPINGS := a b
TOP_ECO_SETUP_TARGET := 10
TOP_ECO_HOLD_TARGET := 4
TOP_ECO_SETUP_FLOOR := 10
TOP_ECO_HOLD_CELLS := BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# $(call TOP_LAYOUT_OF,stepping): the folder of the stepping's final layout
TOP_LAYOUT_OF = $(1)$(if $(filter $(1),$(TOP_ECO_STEPPINGS)),-eco)
TOP_FINAL = $(TOP_WORK)/results/asap7/mcc_top/$(call TOP_LAYOUT_OF,$(TOP_STEPPING))
TOP_ECO_LOGS = $(TOP_WORK)/logs/asap7/mcc_top/$(TOP_STEPPING)-eco

.PHONY: top-eco top-final
top-eco:
	test -f $(TOP_RESULTS)/6_final.odb || (echo "top-eco: no routed top of stepping $(TOP_STEPPING), run make top-gds"; exit 1)
	rm -rf $(TOP_WORK)/results/asap7/mcc_top/$(TOP_STEPPING)-eco $(TOP_ECO_LOGS) \
		$(TOP_WORK)/objects/asap7/mcc_top/$(TOP_STEPPING)-eco $(TOP_WORK)/reports/asap7/mcc_top/$(TOP_STEPPING)-eco
	mkdir -p $(TOP_WORK)/results/asap7/mcc_top/$(TOP_STEPPING)-eco $(TOP_ECO_LOGS)
	ECO_START=$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef ECO_SDC=$(CURDIR)/$(TOP_SDC) \
	ECO_OUT=$(TOP_WORK)/results/asap7/mcc_top/$(TOP_STEPPING)-eco PLATFORM_DIR=$(TOP_ASAP7) \
	ECO_SLOW_LIBS="$(TOP_SS_LIBS) $(abspath $(TOP_SLICE_LIB_SLOW))" \
	ECO_FAST_LIBS="$(call TOP_CORNER_LIBS,FF) $(abspath $(TOP_SLICE_LIB_FAST))" \
	ECO_SETUP_TARGET=$(TOP_ECO_SETUP_TARGET) ECO_HOLD_TARGET=$(TOP_ECO_HOLD_TARGET) ECO_SETUP_FLOOR=$(TOP_ECO_SETUP_FLOOR) ECO_HOLD_CELLS="$(TOP_ECO_HOLD_CELLS)" \
	$(call PNR_SCRIPT,flow/mcc_top/eco_timing.tcl) > $(TOP_ECO_LOGS)/6_0_eco.log 2>&1 \
		|| (tail -20 $(TOP_ECO_LOGS)/6_0_eco.log; exit 1)
	grep -h "endpoints below\|cells added\|cells swapped" $(TOP_WORK)/results/asap7/mcc_top/$(TOP_STEPPING)-eco/eco_changes.txt
	grep -h "Number of violations" $(TOP_ECO_LOGS)/6_0_eco.log | tail -1
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_WORK)/results/asap7/mcc_top/$(TOP_STEPPING)-eco/6_1_fill.sdc
	$(TOP_PNR) FLOW_VARIANT=$(TOP_STEPPING)-eco do-6_report do-gds
	$(TOP_PNR) FLOW_VARIANT=$(TOP_STEPPING)-eco -j $(PNR_THREADS) all_defs

# the final layout of the stepping, with the hold ECO where one is made
top-final:
	test -f $(TOP_RESULTS)/6_final.odb || $(MAKE) --no-print-directory top-gds
	$(if $(filter $(TOP_STEPPING),$(TOP_ECO_STEPPINGS)),$(MAKE) --no-print-directory top-eco)

# sign-off of the routed top: timing alone while closing, then in full
.PHONY: top-signoff-timing top-signoff
top-signoff-timing:
	signoff run $(TOP_TOML) -D stepping=$(TOP_STEPPING) -D slice_views=$(TOP_SLICE_VIEWS) \
		--only slack,electrical,clocks --out $(TOP_BUILD)/so_timing -j $(PNR_THREADS)

top-signoff:
	signoff run $(TOP_TOML) -D stepping=$(TOP_STEPPING) -D slice_views=$(TOP_SLICE_VIEWS) \
		--out $(TOP_BUILD)/signoff -j 8

# Hand-off views of the routed top for the stepping built: timing views at the
# three corners (each written in a session with one corner), LEF abstract,
# netlist, SPEF, merged GDS, constraints, pin order, and the slice's views.
TOP_CORNERS := slow:SS typical:TT fast:FF
HANDOFF := build/handoff/$(TOP_STEPPING)
# $(call TOP_CORNER_LIBS,SS|TT|FF)
TOP_CORNER_LIBS = $(foreach vt,$(TOP_VT),\
	$(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(TOP_ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

.PHONY: handoff
handoff:
	test -f $(TOP_FINAL)/6_final.gds || (echo "handoff: no routed top for stepping $(TOP_STEPPING), run make top-final"; exit 1)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/slice
	for corner in $(TOP_CORNERS); do \
		name=$${corner%%:*}; \
		VIEW_CORNER=$$name VIEW_ODB=$(TOP_FINAL)/6_final.odb VIEW_SPEF=$(TOP_FINAL)/6_final.spef \
		VIEW_SDC=$(TOP_SDC) VIEW_OUT=$(abspath $(HANDOFF)) \
		VIEW_LIBS="$(call TOP_CORNER_LIBS,$${corner##*:}) $(abspath $(TOP_SLICE_VIEWS))/mcc_slice_$$name.lib" \
		$(call PNR_SCRIPT,flow/mcc_top/views.tcl) > $(HANDOFF)/$$name.log 2>&1 \
			|| { tail -20 $(HANDOFF)/$$name.log; exit 1; }; \
		test -s $(HANDOFF)/mcc_top_$$name.lib || { echo "handoff: no $$name view"; exit 1; }; \
		$(call HANDOFF_SDC_RUN,$$name,$${corner##*:}) > $(HANDOFF)/sdc_$$name.log 2>&1 \
			|| { tail -20 $(HANDOFF)/sdc_$$name.log; exit 1; }; \
		grep -h "^handoff sdc" $(HANDOFF)/sdc_$$name.log; \
	done
	rm -f $(HANDOFF)/views_*.sdc
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/mcc_top.v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF)/mcc_top.spef
	# the kit's extraction rules have one RC corner: each corner's SPEF is that
	# one extraction, under the corner's name
	for name in slow typical fast; do ln -f $(HANDOFF)/mcc_top.spef $(HANDOFF)/mcc_top_$$name.spef; done
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/mcc_top.gds
	python3 scripts/pin_order.py $(TOP_FINAL)/6_final.def $(HANDOFF)/mcc_top_pins.csv
	cp $(TOP_SLICE_VIEWS)/mcc_slice.lef $(TOP_SLICE_VIEWS)/mcc_slice_*.lib $(TOP_SLICE_VIEWS)/mcc_slice_*.port_clock \
		$(TOP_SLICE_VIEWS)/mcc_slice.v $(TOP_SLICE_VIEWS)/mcc_slice.spef $(TOP_SLICE_VIEWS)/mcc_slice.gds $(HANDOFF)/slice/
	for name in slow typical fast; do ln -f $(HANDOFF)/slice/mcc_slice.spef $(HANDOFF)/slice/mcc_slice_$$name.spef; done
	ls $(HANDOFF) $(HANDOFF)/slice
	$(MAKE) --no-print-directory handoff-check
