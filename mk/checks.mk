# The project's own checks of the final layouts, and their bad cases


# one folder for each stepping, so that both can be checked side by side
CHECKS_BUILD = build/checks/$(TOP_STEPPING)

# final layouts of both levels; any of them may be given on the command line
CHECK_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
CHECK_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
CHECK_SLICE_DEF ?= $(SLICE_RESULTS)/6_final.def
CHECK_SLICE_LEF ?= $(TOP_SLICE_LEF)
CHECK_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
CHECK_TOP_SPEF ?= $(TOP_FINAL)/6_final.spef
CHECK_TOP_DEF ?= $(TOP_FINAL)/6_final.def
CHECK_MODELS := rtl/models/fakeram7_64x256.sv

CHECK_ASAP7 := $(FLOW_HOME)/platforms/asap7
CHECK_CELL_MODELS := $(CHECK_ASAP7)/verilog/stdcell
CHECK_CELL_LEFS := $(foreach vt,R L SL,$(CHECK_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# $(call CHECK_LIBS,SS|FF): every threshold's cells and the SRAM
CHECK_LIBS = $(foreach vt,L R SL,\
	$(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
	$(CHECK_ASAP7)/lib/NLDM/fakeram7_64x256.lib

# $(call CHECK_BAD,check,log,line,case): a bad case must fail for its own
# reason, not for a missing input
CHECK_BAD = @if grep -q -e "$(3)" $(2); then \
		grep -h -e "$(3)" $(2); echo "$(1): failed $(4), as it must"; \
	else \
		tail -5 $(2); echo "$(1): did not fail $(4) for its own reason"; exit 1; \
	fi

# scan shift through every chain of the slice alone and of the whole block
SCAN_CHECK = SCAN_SIMULATE="$(SCAN_SIMULATE)" python3 scripts/scan_shift_sim.py \
	--model $(CHECK_MODELS) --cells $(CHECK_CELL_MODELS)

.PHONY: scan-sim scan-sim-bad
scan-sim:
	$(SCAN_CHECK) --top mcc_slice --netlist $(CHECK_SLICE_NETLIST) --work $(CHECKS_BUILD)/scan/mcc_slice
	$(SCAN_CHECK) --top mcc_top --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_SLICE_NETLIST) \
		--clocks "clk ref_clk" --work $(CHECKS_BUILD)/scan/mcc_top

scan-sim-bad:
	@mkdir -p $(CHECKS_BUILD)/scan
	@! $(SCAN_CHECK) --top mcc_slice --netlist $(CHECK_SLICE_NETLIST) --work $(CHECKS_BUILD)/scan/bad \
		--break-chain tests/cases/scan_broken_chain.json > $(CHECKS_BUILD)/scan/bad.log 2>&1
	$(call CHECK_BAD,scan shift,$(CHECKS_BUILD)/scan/bad.log,^chain 1: FAIL,the chain with one scan enable tied low)

# SLVT share at each level
.PHONY: slvt slvt-bad
slvt:
	python3 scripts/check_slvt.py $(CHECK_SLICE_DEF) --top mcc_slice
	python3 scripts/check_slvt.py $(CHECK_TOP_DEF) --top mcc_top

slvt-bad:
	@mkdir -p $(CHECKS_BUILD)
	@! python3 scripts/check_slvt.py tests/cases/slvt_over_limit.def --top mcc_slice > $(CHECKS_BUILD)/slvt_bad.log 2>&1
	$(call CHECK_BAD,SLVT,$(CHECKS_BUILD)/slvt_bad.log,FAIL. 40.0% of cells are SLVT,the layout with two SLVT cells in five)

# slice utilization as the architecture defines it: cell area over the core
# less the SRAMs, after global placement with scan flops
.PHONY: utilization utilization-bad
utilization:
	$(call SLICE_CHECK,$(SLICE_RESULTS)/3_3_place_gp.odb.def,$(SLICE_VARS),utilization)

utilization-bad:
	@mkdir -p $(CHECKS_BUILD)
	@! $(call SLICE_CHECK,tests/cases/slice_overfull.def,tests/cases/slice_bad_orientation.vars.tcl,utilization) \
		> $(CHECKS_BUILD)/utilization_bad.log 2>&1
	$(call CHECK_BAD,utilization,$(CHECKS_BUILD)/utilization_bad.log,FAIL: utilization 75.0%,the row three quarters full)

# channels between the slices
.PHONY: channels channels-bad
channels:
	python3 scripts/check_channels.py $(CHECK_TOP_DEF) --lef $(CHECK_SLICE_LEF) $(addprefix --lef ,$(CHECK_CELL_LEFS))

channels-bad:
	@mkdir -p $(CHECKS_BUILD)
	@! python3 scripts/check_channels.py tests/cases/channels_wide.def --lef tests/cases/channels_wide.lef \
		$(addprefix --lef ,$(CHECK_CELL_LEFS)) > $(CHECKS_BUILD)/channels_bad.log 2>&1
	$(call CHECK_BAD,channels,$(CHECKS_BUILD)/channels_bad.log,FAIL. 14.256 um wide.*spine_buffer,the 14 um channel with a buffer in it)

# flat timing and boundary skew, one session for each mode and corner
# $(call FLAT_RUN,script,mode,sdc,SS|FF,corner name,log)
FLAT_RUN = env -u FLOW_SCAN_FREE FLAT_LIBS="$(call CHECK_LIBS,$(4))" \
	FLAT_NETLISTS="$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)" FLAT_TOP=mcc_top \
	FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_BLOCK_SPEFS="mcc_slice=$(CHECK_SLICE_SPEF)" \
	FLAT_SDC=$(3) FLAT_MODE=$(2) FLAT_CORNER=$(5) $(call PNR_SCRIPT,$(1)) > $(6) 2>&1
FLAT_CORNERS := slow:SS fast:FF

flat-timing flat-timing-bad clock-report clock-report-bad: PNR_THREADS = 2

.PHONY: flat-timing flat-timing-bad
flat-timing:
	@mkdir -p $(CHECKS_BUILD)/flat
	@failed=0; \
	for mode in func shift; do \
		for corner in $(FLAT_CORNERS); do \
			log=$(CHECKS_BUILD)/flat/$$mode-$${corner%%:*}.log; \
			$(call FLAT_RUN,scripts/flat_timing.tcl,$$mode,constraints/mcc_top/$$mode.sdc,$${corner##*:},$${corner%%:*},$$log) \
				|| failed=$$((failed + 1)); \
			grep -h "^flat timing" $$log || { tail -5 $$log; failed=$$((failed + 1)); }; \
		done; \
	done; \
	[ $$failed -eq 0 ]

flat-timing-bad:
	@mkdir -p $(CHECKS_BUILD)/flat
	@! $(call FLAT_RUN,scripts/flat_timing.tcl,func,tests/cases/flat_timing_tight.sdc,SS,slow,$(CHECKS_BUILD)/flat/bad.log)
	$(call CHECK_BAD,flat timing,$(CHECKS_BUILD)/flat/bad.log,FAIL worst setup slack -,800 ps of setup uncertainty)

.PHONY: clock-report clock-report-bad
clock-report:
	@mkdir -p $(CHECKS_BUILD)/clock
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
		log=$(CHECKS_BUILD)/clock/func-$${corner%%:*}.log; \
		$(call FLAT_RUN,scripts/clock_report.tcl,func,constraints/mcc_top/func.sdc,$${corner##*:},$${corner%%:*},$$log) \
			|| failed=$$((failed + 1)); \
		grep -h "^clock report" $$log || { tail -5 $$log; failed=$$((failed + 1)); }; \
	done; \
	[ $$failed -eq 0 ]

clock-report-bad:
	@mkdir -p $(CHECKS_BUILD)/clock
	@! $(call FLAT_RUN,scripts/clock_report.tcl,func,tests/cases/clock_report_slow_block.sdc,SS,slow,$(CHECKS_BUILD)/clock/bad.log)
	$(call CHECK_BAD,clock report,$(CHECKS_BUILD)/clock/bad.log,FAIL u_slice_3 worst skew,the slowed clock tree of slice 3)

# Worst setup slack at SS of the paths that the design review names, placed
# and routed; a report for the review table, not a check
.PHONY: review-paths
review-paths: PNR_THREADS = 2
review-paths:
	@mkdir -p $(CHECKS_BUILD)/review
	REVIEW_ODB=$(TOP_RESULTS)/3_place.odb REVIEW_CORNER=slow REVIEW_SDC=constraints/mcc_top/func.sdc \
	REVIEW_LIBS="$(call CHECK_LIBS,SS) $(abspath $(TOP_SLICE_LIB_SLOW))" \
	$(call PNR_SCRIPT,scripts/review_paths.tcl) > $(CHECKS_BUILD)/review/placed.log 2>&1 \
		|| { tail -5 $(CHECKS_BUILD)/review/placed.log; exit 1; }
	$(call FLAT_RUN,scripts/review_paths.tcl,func,constraints/mcc_top/func.sdc,SS,slow,$(CHECKS_BUILD)/review/routed.log) \
		|| { tail -5 $(CHECKS_BUILD)/review/routed.log; exit 1; }
	@grep -h "^review paths" $(CHECKS_BUILD)/review/placed.log $(CHECKS_BUILD)/review/routed.log

# Every check runs, and each verdict is printed. A failing check whose key
# stands in signoff/pending is open; a passing one must not stand there.
CHECKS := scan_shift_sim:scan-sim check_slvt:slvt utilization:utilization \
	check_channels:channels clock_report:clock-report flat_timing:flat-timing xprop:xprop
CHECKS_PENDING := signoff/pending

.PHONY: checks checks-bad
checks:
	@mkdir -p $(CHECKS_BUILD)
	@failed=0; open=0; passed=0; \
	for check in $(CHECKS); do \
		key=$${check%%:*}; log=$(CHECKS_BUILD)/$$key.log; \
		listed=$$(grep -s "^$$key[[:space:]]" $(CHECKS_PENDING) || true); \
		if $(MAKE) --no-print-directory $${check##*:} > $$log 2>&1; then \
			if [ -n "$$listed" ]; then \
				echo "FAIL  $$key passes but stands in $(CHECKS_PENDING)"; failed=$$((failed + 1)); \
			else \
				echo "PASS  $$key"; passed=$$((passed + 1)); \
			fi; \
		elif [ -n "$$listed" ]; then \
			echo "OPEN  $$key (listed): $$(grep -h -m 1 FAIL $$log)"; open=$$((open + 1)); \
		else \
			echo "FAIL  $$key: $$(grep -h -m 1 -e FAIL -e rror $$log), see $$log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$open open"; \
	[ $$failed -eq 0 ]

checks-bad: scan-sim-bad slvt-bad utilization-bad channels-bad flat-timing-bad clock-report-bad xprop-bad \
	compare-steppings-bad rtl-equiv-bad views-1.1-bad
