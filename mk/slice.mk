# mcc_slice: synthesis, floorplan, placement and the checks that CI runs on them

SLICE_BUILD := build/slice
SLICE_REAL := $(or $(realpath build),$(CURDIR)/build)/slice
SLICE_RTL ?= $(addprefix rtl/,mcc_slice.sv mcc_desc_queue.sv mcc_landing.sv mcc_rotator.sv \
	mcc_fill_port.sv mcc_phase_count.sv mcc_clock_gate.sv mcc_sync.sv mcc_sram_64x256.sv)
SLICE_SDC := constraints/mcc_slice/func.sdc
SLICE_CONFIG := $(CURDIR)/flow/mcc_slice/config.mk
SLICE_TOML := signoff/mcc_slice.toml

# kit views for synthesis and the checks: slow corner, LVT, RVT and SLVT (SLVT
# barred in synthesis, below)
ASAP7 := $(FLOW_HOME)/platforms/asap7
SLICE_VT := L R SL
# $(call ASAP7_LIBS,SS|TT|FF)
ASAP7_LIBS = $(foreach vt,$(SLICE_VT),\
	$(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
ASAP7_SS_LIBS = $(call ASAP7_LIBS,SS)
ASAP7_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SLICE_VT),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LIB := $(ASAP7)/lib/NLDM/fakeram7_64x256.lib
SRAM_LEF := $(ASAP7)/lef/fakeram7_64x256.lef

# Synthesis maps to plain flip-flops with a scan twin; the swap after the
# floorplan makes them scan flops.
# SLVT cells are loaded but barred: only the swap after the clock tree uses them.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL

# synthesis
SLICE_NETLIST := $(SLICE_BUILD)/synth/mcc_slice.v

$(SLICE_NETLIST): $(SLICE_RTL) constraints/mcc_slice/func.sdc tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=mcc_slice SYNTH_OUT=$(@D) SYNTH_RTL="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_LIBS="$(ASAP7_SS_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIB)" SYNTH_LEFS="$(ASAP7_LEFS) $(SRAM_LEF)" \
	SYNTH_DONT_USE="$(SLICE_DONT_USE)" SYNTH_THREADS=$(PNR_THREADS) SYNTH_PARAMETERS="$(SLICE_PARAMETERS)" \
	SYNTH_BLACKBOXES="" $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log || true

.PHONY: slice-synth
slice-synth: $(SLICE_NETLIST)

# floorplan and placement, always from the netlist
SLICE_WORK := $(SLICE_REAL)/orfs
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/mcc_slice/base
SLICE_LOGS := $(SLICE_WORK)/logs/asap7/mcc_slice/base
SLICE_PNR = $(PNR_FLOW) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SLICE_NETLIST) \
	-o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: slice-start
slice-start: $(SLICE_NETLIST)
	rm -rf $(SLICE_WORK)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: slice-floorplan
slice-floorplan: slice-start
	$(SLICE_PNR) floorplan
	$(SLICE_PNR) -j $(PNR_THREADS) all_defs

.PHONY: slice-place
slice-place: slice-start
	$(SLICE_PNR) place
	$(SLICE_PNR) -j $(PNR_THREADS) all_defs
	$(SLICE_PNR) vars > /dev/null
	CHECK_ODB=$(SLICE_RESULTS)/3_place.odb CHECK_SDC=$(CURDIR)/$(SLICE_SDC) \
	CHECK_LIBS="$(ASAP7_SS_LIBS) $(SRAM_LIB)" $(call PNR_SCRIPT,flow/common/place_checks.tcl) \
	> $(SLICE_LOGS)/3_checks.log 2>&1 || (cat $(SLICE_LOGS)/3_checks.log; exit 1)
	tail -5 $(SLICE_LOGS)/3_checks.log

# equivalence of the placed netlist against the RTL, in functional mode
.PHONY: slice-equiv
slice-equiv:
	EQUIV_WORK=$(SLICE_BUILD)/equiv EQUIV_TOP=mcc_slice EQUIV_ODB=$(SLICE_RESULTS)/3_place.odb \
	EQUIV_STAGES=$(SLICE_BUILD)/synth/stages EQUIV_RTL="$(SLICE_RTL)" \
	EQUIV_LIBS="$(ASAP7_SS_LIBS)" EQUIV_MACRO_LIBS="$(SRAM_LIB)" EQUIV_CLOCKS=clk \
	EQUIV_CONSTANTS="scan_en 0" EQUIV_RESETS="rst_n 0" EQUIV_REMOVED="scan_out*" EQUIV_PARAMETERS="$(SLICE_PARAMETERS)" \
	EQUIV_THREADS=$(PNR_THREADS) $(EQUIVALENCE)

# constraints and taps of the placed slice
.PHONY: slice-early
slice-early:
	signoff run $(SLICE_TOML) --early $(SLICE_RESULTS)/3_place.odb.def --out $(SLICE_BUILD)/early -j $(PNR_THREADS)

# floorplan and scan targets of the placed slice
# $(call SLICE_CHECK,def,settings,parts)
SLICE_CHECK = CHECK_DEF=$(1) CHECK_VARS=$(2) CHECK_PARTS="$(3)" CHECK_LEFS="$(ASAP7_LEFS) $(SRAM_LEF)" \
	openroad -no_init -exit scripts/check_floorplan.tcl
SLICE_VARS := $(SLICE_WORK)/objects/asap7/mcc_slice/base/vars.tcl

.PHONY: slice-check
slice-check:
	$(call SLICE_CHECK,$(SLICE_RESULTS)/3_3_place_gp.odb.def,$(SLICE_VARS),utilization)
	$(call SLICE_CHECK,$(SLICE_RESULTS)/3_place.odb.def,$(SLICE_VARS),layout)

# The check must fail on a placed slice whose west SRAM is turned the wrong way.
.PHONY: slice-check-bad
slice-check-bad:
	@if $(call SLICE_CHECK,tests/cases/slice_bad_orientation.def,tests/cases/slice_bad_orientation.vars.tcl,layout) \
		> $(SLICE_BUILD)/check_bad.log 2>&1; then \
		cat $(SLICE_BUILD)/check_bad.log; echo "the floorplan check passed a bad floorplan"; exit 1; \
	else \
		grep FAIL $(SLICE_BUILD)/check_bad.log; echo "the floorplan check failed the bad floorplan, as it must"; \
	fi

# picture of the routed slice, or of the placed one before routing
.PHONY: slice-picture
slice-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ASAP7_LEFS) $(SRAM_LEF)" \
	PICTURE_DEF=$(or $(wildcard $(SLICE_RESULTS)/6_final.def),$(SLICE_RESULTS)/3_place.odb.def) \
	PICTURE_PNG=$(SLICE_BUILD)/mcc_slice.png PICTURE_RESOLUTION=0.2 \
	openroad -no_init -exit flow/common/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1
	@echo "picture: $(SLICE_BUILD)/mcc_slice.png"

# clock tree, routing and the final layout, each stage from the one before
# and redone in full, since the flow's make file does not follow our hook
# scripts; a DEF of every stage for sign-off and the pictures
SLICE_LATER = rm -f $(addprefix $(SLICE_RESULTS)/,$(1)) $(addprefix $(SLICE_LOGS)/,$(1))

.PHONY: slice-cts
slice-cts:
	test -f $(SLICE_RESULTS)/3_place.odb || $(MAKE) --no-print-directory slice-place
	$(call SLICE_LATER,4_* 5_* 6_*)
	$(SLICE_PNR) cts
	$(SLICE_PNR) -j $(PNR_THREADS) all_defs

.PHONY: slice-route
slice-route: slice-cts
	$(SLICE_PNR) route
	$(SLICE_PNR) -j $(PNR_THREADS) all_defs
	grep -h "GRT-0096" -A10 $(SLICE_LOGS)/5_1_grt.log | tail -3
	grep -h "Number of violations" $(SLICE_LOGS)/5_2_route.log | tail -1

# final database, DEF, netlist, SPEF and the merged GDS
.PHONY: slice-gds
slice-gds: slice-route
	$(SLICE_PNR) finish
	$(SLICE_PNR) -j $(PNR_THREADS) all_defs

# hand-off views: LEF abstract, timing views at the three corners, netlist,
# SPEF and GDS
SLICE_VIEWS := $(SLICE_BUILD)/abstract
SLICE_CORNERS := slow:SS typical:TT fast:FF

.PHONY: slice-views
slice-views:
	test -f $(SLICE_RESULTS)/6_final.gds || $(MAKE) --no-print-directory slice-gds
	mkdir -p $(SLICE_VIEWS)
	for corner in $(SLICE_CORNERS); do \
		name=$${corner%%:*}; \
		VIEW_CORNER=$$name VIEW_ODB=$(SLICE_RESULTS)/6_final.odb VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef \
		VIEW_SDC=$(SLICE_SDC) VIEW_OUT=$(SLICE_REAL)/abstract \
		VIEW_LIBS="$(call ASAP7_LIBS,$${corner##*:}) $(SRAM_LIB)" \
		$(call PNR_SCRIPT,flow/mcc_slice/views.tcl) > $(SLICE_VIEWS)/$$name.log 2>&1 \
			|| { tail -20 $(SLICE_VIEWS)/$$name.log; exit 1; }; \
	done
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_VIEWS)/mcc_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_VIEWS)/mcc_slice.spef
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/mcc_slice.gds
	ls $(SLICE_VIEWS)

# sign-off of the routed slice, in full, and its timing checks alone
.PHONY: slice-signoff slice-signoff-timing
slice-signoff:
	signoff run $(SLICE_TOML) --out $(SLICE_BUILD)/signoff -j 8

slice-signoff-timing:
	signoff run $(SLICE_TOML) --only slack,electrical,clocks --out $(SLICE_BUILD)/so_timing -j $(PNR_THREADS)

# What CI runs on the slice at every landing. It places in a work folder of
# its own, which leaves the routed slice alone.
SLICE_CI := $(MAKE) --no-print-directory SLICE_WORK=$(SLICE_REAL)/ci

.PHONY: slice-ci
slice-ci:
	$(SLICE_CI) slice-place
	$(SLICE_CI) slice-equiv
	$(SLICE_CI) slice-early
	$(SLICE_CI) slice-check
	$(SLICE_CI) slice-check-bad
