# Sign-off of every level of both steppings, rebuilt from the checkout
# (scripts/signoff_all.sh): the slice, the top of stepping A and of stepping B,
# the comparison of the two tops, and the project's own checks on each

SIGNOFF_BUILD := build/signoff-run
SIGNOFF_JOBS ?= 4
SIGNOFF_STEPPINGS ?= a b
# 1 for sign-off's release bars at every level
SIGNOFF_RELEASE ?=

# the strip and kept-pin comparison of the routed tops
COMPARE_DEF = build/top/orfs/results/asap7/mcc_top/$(1)/6_final.def
COMPARE_LEFS = $(TOP_SLICE_LEF) $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
COMPARE_ARGS = $(call COMPARE_DEF,$(call TOP_LAYOUT_OF,a)) $(call COMPARE_DEF,$(call TOP_LAYOUT_OF,b)) $(addprefix --lef ,$(COMPARE_LEFS))

.PHONY: signoff compare-steppings compare-steppings-bad
signoff:
	SIGNOFF_BUILD=$(SIGNOFF_BUILD) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_STEPPINGS="$(SIGNOFF_STEPPINGS)" \
	SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) \
	MAKE="$(MAKE)" SLICE_TOML=$(SLICE_TOML) SLICE_SIGNOFF_OUT=$(SLICE_BUILD)/signoff \
	TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	bash scripts/signoff_all.sh

compare-steppings:
	python3 scripts/compare_steppings.py $(COMPARE_ARGS)

# small DEFs of both steppings: the good pair passes, each bad one fails for its own reason
COMPARE_CASE_LEFS = --lef tests/cases/steppings_cells.lef
compare-steppings-bad:
	@mkdir -p build/checks
	python3 scripts/compare_steppings.py tests/cases/steppings_a.def tests/cases/steppings_b.def $(COMPARE_CASE_LEFS)
	@! python3 scripts/compare_steppings.py tests/cases/steppings_a.def tests/cases/steppings_b_moved_pin.def \
		$(COMPARE_CASE_LEFS) > build/checks/steppings_moved_pin.log 2>&1
	$(call CHECK_BAD,compare steppings,build/checks/steppings_moved_pin.log,FAIL pin n_pin (north): B at,the north pin moved by one track)
	@! python3 scripts/compare_steppings.py tests/cases/steppings_a.def tests/cases/steppings_b_cell_in_strip.def \
		$(COMPARE_CASE_LEFS) > build/checks/steppings_cell_in_strip.log 2>&1
	$(call CHECK_BAD,compare steppings,build/checks/steppings_cell_in_strip.log,FAIL strip: cell late_cell reaches past,the cell left in the strip)
