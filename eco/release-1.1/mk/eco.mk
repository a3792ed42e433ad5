# ECO 1 of release 1.1: timeout resets to 32. The frozen design of release 1.0
# stays as it is; eco/eco1.patch is applied to a copy of its RTL and testbench,
# and the change is made on each stepping's routed top by flow/mcc_top/eco1.tcl.

ECO1_BUILD := build/eco1
ECO1_SOURCE := $(ECO1_BUILD)/src
ECO1_PATCH := eco/eco1.patch
ECO1_DESIGN := designs/mcc_top-eco1.json

# patched copy of the RTL and the testbench
.PHONY: eco1-source
eco1-source: $(ECO1_SOURCE)/.patched

$(ECO1_SOURCE)/.patched: $(ECO1_PATCH) $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv)
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE)/
	patch -p1 -d $(ECO1_SOURCE) --no-backup-if-mismatch < $(ECO1_PATCH)
	touch $@

# the testbench on the patched copy, as sign-off runs it
.PHONY: eco1-bench
eco1-bench: eco1-source
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(ECO1_DESIGN) BENCH_BUILD=$(ECO1_BUILD)/tb

# the patched RTL synthesized alone, as sign-off's reference for the ECO'd
# netlist; the top's recipe with the patched copy in place of rtl/
ECO1_TOP_BUILD := $(ECO1_BUILD)/top
ECO1_RTL = $(addprefix $(ECO1_SOURCE)/,$(TOP_RTL))

.PHONY: eco1-synth
eco1-synth: eco1-source
	$(MAKE) --no-print-directory top-synth TOP_BUILD=$(ECO1_TOP_BUILD) TOP_RTL="$(ECO1_RTL)"

# The ECO on the routed release 1.0 top of one stepping, then the flow's last
# stage (final database, DEF, netlist, SPEF and merged GDS) in a folder of its
# own. The release 1.0 databases are read and never written.
ECO1_VARIANT = $(TOP_STEPPING)-eco1
ECO1_RESULTS = $(TOP_WORK)/results/asap7/mcc_top/$(ECO1_VARIANT)
ECO1_LOGS = $(TOP_WORK)/logs/asap7/mcc_top/$(ECO1_VARIANT)

.PHONY: eco1
eco1:
	test -f $(TOP_RESULTS)/6_final.odb || (echo "eco1: no routed release 1.0 top of stepping $(TOP_STEPPING), run make top-gds"; exit 1)
	rm -rf $(ECO1_RESULTS) $(ECO1_LOGS) $(TOP_WORK)/objects/asap7/mcc_top/$(ECO1_VARIANT) \
		$(TOP_WORK)/reports/asap7/mcc_top/$(ECO1_VARIANT)
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	ECO_START=$(TOP_RESULTS)/6_final.odb ECO_OUT=$(ECO1_RESULTS) $(call PNR_SCRIPT,flow/mcc_top/eco1.tcl) \
		> $(ECO1_LOGS)/6_0_eco1.log 2>&1 || (tail -20 $(ECO1_LOGS)/6_0_eco1.log; exit 1)
	cat $(ECO1_RESULTS)/eco1_changes.txt
	grep -h "Number of violations" $(ECO1_LOGS)/6_0_eco1.log | tail -1
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	$(TOP_PNR) FLOW_VARIANT=$(ECO1_VARIANT) do-6_report do-gds

# each ECO'd top against the patched RTL
ECO1_OVERRIDES = TOP_RESULTS=$(ECO1_RESULTS) TOP_BUILD=$(ECO1_TOP_BUILD) TOP_RTL="$(ECO1_RTL)"

.PHONY: eco1-top-equiv
eco1-top-equiv: eco1-source
	test -f $(ECO1_RESULTS)/6_final.odb || (echo "eco1-top-equiv: no ECO'd top of stepping $(TOP_STEPPING), run make eco1"; exit 1)
	test -d $(ECO1_TOP_BUILD)/synth/stages || $(MAKE) --no-print-directory eco1-synth
	$(MAKE) --no-print-directory top-equiv $(ECO1_OVERRIDES)

# The release 1.0 top of stepping A against the patched RTL must fail with a
# difference (sign-off names the four timeout registers for that layout).
.PHONY: eco1-equiv-bad
eco1-equiv-bad: eco1-source
	test -d $(ECO1_TOP_BUILD)/synth/stages || $(MAKE) --no-print-directory eco1-synth
	@! $(MAKE) --no-print-directory top-equiv TOP_STEPPING=a TOP_BUILD=$(ECO1_TOP_BUILD) TOP_RTL="$(ECO1_RTL)" \
		TOP_EQUIV_WORK=$(ECO1_BUILD)/equiv_bad > $(ECO1_BUILD)/equiv_bad.log 2>&1
	$(call CHECK_BAD,equivalence,$(ECO1_BUILD)/equiv_bad.log,Verdict: NOT-EQUIVALENT (exit 1),the release 1.0 top against the patched RTL)

# hand-off views of the ECO'd top, and its pin order against release 1.0's
.PHONY: eco1-handoff
eco1-handoff:
	test -f $(ECO1_RESULTS)/6_final.gds || (echo "eco1-handoff: no ECO'd top of stepping $(TOP_STEPPING), run make eco1"; exit 1)
	$(MAKE) --no-print-directory handoff TOP_RESULTS=$(ECO1_RESULTS) HANDOFF=build/handoff/$(ECO1_VARIANT)
	python3 scripts/pin_order.py $(TOP_RESULTS)/6_final.def $(ECO1_BUILD)/pins-1.0-$(TOP_STEPPING).csv
	cmp $(ECO1_BUILD)/pins-1.0-$(TOP_STEPPING).csv build/handoff/$(ECO1_VARIANT)/mcc_top_pins.csv
	@echo "eco1-handoff: pin order of stepping $(TOP_STEPPING) equal to release 1.0's"

# the project's own checks on the ECO'd top, four-state reset on the patched RTL
.PHONY: eco1-checks
eco1-checks: eco1-source
	$(MAKE) --no-print-directory checks TOP_RESULTS=$(ECO1_RESULTS) CHECKS_BUILD=build/checks/$(ECO1_VARIANT) \
		BENCH_DESIGN=$(ECO1_DESIGN) BENCH_BUILD=$(ECO1_BUILD)/tb

# the strip and kept-pin comparison of the two ECO'd tops
.PHONY: eco1-compare-steppings
eco1-compare-steppings:
	python3 scripts/compare_steppings.py $(call COMPARE_DEF,a-eco1) $(call COMPARE_DEF,b-eco1) $(addprefix --lef ,$(COMPARE_LEFS))

# the table of moved pins, from the ECO'd tops' hand-off
.PHONY: eco1-pin-moves
eco1-pin-moves:
	python3 scripts/pin_moves.py build/handoff/a-eco1/mcc_top_pins.csv build/handoff/b-eco1/mcc_top_pins.csv doc/pin_moves.rst

# The patched testbench on the frozen RTL must miss the new default in each
# run that checks it.
ECO1_BAD := $(ECO1_BUILD)/bench_bad
ECO1_BAD_RUNS := config:4 reset_core:8 reset_both:10
ECO1_BAD_LINE := BENCH FAIL.*defaults[a-z_ ]*: a lone copy issued [0-9]* cycles after acceptance with timeout 32
ECO1_TB = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["bench"]["files"]))')

.PHONY: eco1-bench-bad
eco1-bench-bad: eco1-source
	$(MAKE) --no-print-directory $(ECO1_BAD)/verilator/mcc_tb BENCH_DESIGN=designs/mcc_top.json \
		BENCH_BUILD=$(ECO1_BAD) BENCH_TB="$(ECO1_TB)"
	@for run in $(ECO1_BAD_RUNS); do \
		log=$(ECO1_BAD)/$${run%:*}.log; \
		$(ECO1_BAD)/verilator/mcc_tb +verilator+seed+1 +test=$${run%:*} +seed=$${run#*:} +period_ns=1.0 > $$log 2>&1 || true; \
		if ( $(call BENCH_JUDGE,$$log) ); then echo "eco1-bench-bad: $${run%:*} passed on the frozen RTL"; exit 1; fi; \
	done
	$(call CHECK_BAD,eco1-bench-bad config,$(ECO1_BAD)/config.log,$(ECO1_BAD_LINE),timeout 16 after reset)
	$(call CHECK_BAD,eco1-bench-bad reset_core,$(ECO1_BAD)/reset_core.log,$(ECO1_BAD_LINE),timeout 16 after rst_n)
	$(call CHECK_BAD,eco1-bench-bad reset_both,$(ECO1_BAD)/reset_both.log,$(ECO1_BAD_LINE),timeout 16 after both resets)

# Pictures of the changed area before and after the ECO, with the rerouted
# nets' wires alone; the area and nets come from the ECO's list of changes.
.PHONY: eco1-picture
eco1-picture:
	test -f $(ECO1_RESULTS)/eco1_changes.txt || (echo "eco1-picture: no ECO'd top of stepping $(TOP_STEPPING), run make eco1"; exit 1)
	mkdir -p $(ECO1_BUILD)/picture
	for release in 1.0:$(TOP_RESULTS) 1.1:$(ECO1_RESULTS); do \
		QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS) $(abspath $(TOP_SLICE_LEF))" \
		PICTURE_DEF=$${release#*:}/6_final.def PICTURE_RESOLUTION=0.025 \
		PICTURE_NETS="$$(sed -n '/^nets rerouted/,$$p' $(ECO1_RESULTS)/eco1_changes.txt | sed -n 's/^  \([^ ]*\)$$/\1/p')" \
		PICTURE_AREA="$$(sed -n 's/^changed area (um): //p' $(ECO1_RESULTS)/eco1_changes.txt)" PICTURE_PNG=$(ECO1_BUILD)/picture/eco1-$(TOP_STEPPING)-$${release%%:*}.png \
		openroad -no_init -exit flow/mcc_top/eco1_picture.tcl > $(ECO1_BUILD)/picture/eco1-$(TOP_STEPPING)-$${release%%:*}.log 2>&1 \
			|| { tail -5 $(ECO1_BUILD)/picture/eco1-$(TOP_STEPPING)-$${release%%:*}.log; exit 1; }; \
	done
	ls $(ECO1_BUILD)/picture/eco1-$(TOP_STEPPING)-*.png
