# Power and area analysis of the routed levels: cells by class and cause,
# power by class from sign-off's power report, and the placement estimate of
# slack against sign-off's extraction on the same endpoints. Each reads a
# routed level and, for power and slack, the report of a sign-off run of it.
#
#   make cell-causes [ANALYSIS_LEVEL=slice|top] [TOP_STEPPING=a|b]
#   make power-breakdown [ANALYSIS_LEVEL=slice|top] [TOP_STEPPING=a|b]
#   make slack-correlation [ANALYSIS_LEVEL=slice|top] [TOP_STEPPING=a|b] [CORR_CORNER=FF|SS]
#   make path-classes [ANALYSIS_LEVEL=slice|top] [TOP_STEPPING=a|b] [PATHS_SLACK_PS=100]
#   make repair-classes [ANALYSIS_LEVEL=slice|top] [TOP_STEPPING=a|b]

ANALYSIS_LEVEL ?= slice
ANALYSIS_BUILD := build/analysis
# the sign-off run of each level that make signoff writes
ANALYSIS_SIGNOFF_slice := $(SLICE_BUILD)/signoff
ANALYSIS_SIGNOFF_top = build/signoff/mcc_top$(if $(filter b,$(TOP_STEPPING)),-b)
ANALYSIS_SIGNOFF = $(ANALYSIS_SIGNOFF_$(ANALYSIS_LEVEL))
ANALYSIS_ODB_slice = $(SLICE_RESULTS)/6_final.odb
ANALYSIS_ODB_top = $(TOP_FINAL)/6_final.odb
ANALYSIS_ODB = $(ANALYSIS_ODB_$(ANALYSIS_LEVEL))
ANALYSIS_NAME = $(ANALYSIS_LEVEL)$(if $(filter top,$(ANALYSIS_LEVEL)),-$(TOP_STEPPING))

.PHONY: cell-causes power-breakdown slack-correlation
cell-causes:
	test -f $(ANALYSIS_ODB) || (echo "cell-causes: no routed $(ANALYSIS_LEVEL)"; exit 1)
	mkdir -p $(ANALYSIS_BUILD)
	python3 scripts/cell_breakdown.py $(ANALYSIS_ODB:.odb=.def)
	for kind in hold rebuffer input output; do \
		CAUSES_ODB=$(ANALYSIS_ODB) CAUSES_PATTERN="$$kind*" CAUSES_OUT=$(ANALYSIS_BUILD)/$(ANALYSIS_NAME)-$$kind.tsv \
			$(call PNR_SCRIPT,scripts/buffer_causes.tcl) > $(ANALYSIS_BUILD)/$(ANALYSIS_NAME)-$$kind.log 2>&1 \
			|| { tail -5 $(ANALYSIS_BUILD)/$(ANALYSIS_NAME)-$$kind.log; exit 1; }; \
		python3 scripts/buffer_causes.py $(ANALYSIS_BUILD)/$(ANALYSIS_NAME)-$$kind.tsv || exit 1; \
	done

power-breakdown:
	test -f $(ANALYSIS_SIGNOFF)/report.json || (echo "power-breakdown: no sign-off report in $(ANALYSIS_SIGNOFF)"; exit 1)
	python3 scripts/power_breakdown.py $(ANALYSIS_SIGNOFF)/power/instances.tsv \
		--level-mw $$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" $(ANALYSIS_SIGNOFF)/report.json)

# the flow's own constraints (scan left free), the level's wire parasitics
CORR_CORNER ?= FF
CORR_DELAY_FF := min
CORR_DELAY_SS := max
CORR_LIBS_slice = $(call ASAP7_LIBS,$(CORR_CORNER)) $(SRAM_LIB)
CORR_LIBS_top = $(call TOP_CORNER_LIBS,$(CORR_CORNER)) $(abspath $(TOP_SLICE_VIEWS))/mcc_slice_$(if $(filter FF,$(CORR_CORNER)),fast,slow).lib
CORR_SDC_slice := constraints/mcc_slice/func.sdc
CORR_SDC_top := constraints/mcc_top/func.sdc
CORR_RC_slice := flow/mcc_slice/rc.tcl
CORR_RC_top := flow/mcc_top/rc.tcl
CORR_RUN = CORR_ODB=$(abspath $(ANALYSIS_ODB)) CORR_LIBS="$(CORR_LIBS_$(ANALYSIS_LEVEL))" \
	CORR_SDC=$(CURDIR)/$(CORR_SDC_$(ANALYSIS_LEVEL)) CORR_RC=$(CURDIR)/$(CORR_RC_$(ANALYSIS_LEVEL)) \
	CORR_DELAY=$(CORR_DELAY_$(CORR_CORNER)) CORR_COUNT=200000 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

slack-correlation:
	test -f $(ANALYSIS_SIGNOFF)/parasitics/$(CORR_CORNER).spef || (echo "slack-correlation: no $(CORR_CORNER) extraction in $(ANALYSIS_SIGNOFF)"; exit 1)
	mkdir -p $(ANALYSIS_BUILD)
	$(CORR_RUN) CORR_SPEF= CORR_OUT=$(abspath $(ANALYSIS_BUILD))/$(ANALYSIS_NAME)-$(CORR_CORNER)-estimate.tsv \
		$(call PNR_SCRIPT,scripts/slack_correlation.tcl) > $(ANALYSIS_BUILD)/$(ANALYSIS_NAME)-$(CORR_CORNER)-estimate.log 2>&1 \
		|| { tail -5 $(ANALYSIS_BUILD)/$(ANALYSIS_NAME)-$(CORR_CORNER)-estimate.log; exit 1; }
	$(CORR_RUN) CORR_SPEF=$(abspath $(ANALYSIS_SIGNOFF))/parasitics/$(CORR_CORNER).spef \
		CORR_OUT=$(abspath $(ANALYSIS_BUILD))/$(ANALYSIS_NAME)-$(CORR_CORNER)-routed.tsv \
		$(call PNR_SCRIPT,scripts/slack_correlation.tcl) > $(ANALYSIS_BUILD)/$(ANALYSIS_NAME)-$(CORR_CORNER)-routed.log 2>&1 \
		|| { tail -5 $(ANALYSIS_BUILD)/$(ANALYSIS_NAME)-$(CORR_CORNER)-routed.log; exit 1; }
	python3 scripts/slack_correlation.py $(ANALYSIS_BUILD)/$(ANALYSIS_NAME)-$(CORR_CORNER)-estimate.tsv \
		$(ANALYSIS_BUILD)/$(ANALYSIS_NAME)-$(CORR_CORNER)-routed.tsv --band $(if $(filter FF,$(CORR_CORNER)),40,60) \
		--label "$(ANALYSIS_NAME), $(CORR_DELAY_$(CORR_CORNER)) delay at $(CORR_CORNER): "

# The slice's clock tree: the routed tree's buffers by subtree, then the tree
# rebuilt on the placed slice with the flow's settings, as placed and, with
# TRACE_REF_ODB (another placed slice, such as release 1.1's 3_place.odb) and
# TRACE_MATCH (a regular expression on instance names), with the matching
# registers and clock gates first moved to their places there.
#
#   make clock-tree-trace [TRACE_REF_ODB=path TRACE_MATCH=regexp]
TRACE_REF_ODB ?=
TRACE_MATCH ?=
TRACE_RUN = REBUILD_ODB=$(abspath $(SLICE_RESULTS))/3_place.odb REBUILD_SDC=$(abspath $(SLICE_RESULTS))/3_place.sdc \
	REBUILD_SLOW_LIBS="$(call ASAP7_LIBS,SS) $(SRAM_LIB)" REBUILD_FAST_LIBS="$(call ASAP7_LIBS,FF) $(SRAM_LIB)" \
	REBUILD_RC=$(CURDIR)/flow/mcc_slice/rc.tcl REBUILD_PRE=$(CURDIR)/flow/mcc_slice/cts_pre.tcl \
	REBUILD_ARGS="$$($(MAKE) --no-print-directory -s -f flow/mcc_slice/config.mk -f flow/common/print_cts_args.mk print-cts-args)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

.PHONY: clock-tree-trace
clock-tree-trace:
	test -f $(SLICE_RESULTS)/6_final.odb || (echo "clock-tree-trace: no routed slice"; exit 1)
	mkdir -p $(ANALYSIS_BUILD)
	CENSUS_ODB=$(abspath $(SLICE_RESULTS))/6_final.odb $(call PNR_SCRIPT,scripts/clock_tree_census.tcl) \
		> $(ANALYSIS_BUILD)/slice-clock-census.log 2>&1 || { tail -5 $(ANALYSIS_BUILD)/slice-clock-census.log; exit 1; }
	sed -n '/^clock tree census/,$$p' $(ANALYSIS_BUILD)/slice-clock-census.log
	$(TRACE_RUN) $(call PNR_SCRIPT,scripts/clock_tree_rebuild.tcl) \
		> $(ANALYSIS_BUILD)/slice-clock-rebuild.log 2>&1 || { tail -5 $(ANALYSIS_BUILD)/slice-clock-rebuild.log; exit 1; }
	sed -n '/^clock tree rebuild/,$$p' $(ANALYSIS_BUILD)/slice-clock-rebuild.log | grep -v '^\['
	if [ -n "$(TRACE_REF_ODB)" ]; then \
		REBUILD_REF_ODB=$(abspath $(TRACE_REF_ODB)) REBUILD_WRITE_POS=$(abspath $(ANALYSIS_BUILD))/slice-clock-reference.pos \
			$(call PNR_SCRIPT,scripts/clock_tree_rebuild.tcl) > $(ANALYSIS_BUILD)/slice-clock-reference.log 2>&1 \
			|| { tail -5 $(ANALYSIS_BUILD)/slice-clock-reference.log; exit 1; }; \
		grep "^clock tree rebuild" $(ANALYSIS_BUILD)/slice-clock-reference.log; \
		$(TRACE_RUN) REBUILD_POS=$(abspath $(ANALYSIS_BUILD))/slice-clock-reference.pos REBUILD_MATCH='$(TRACE_MATCH)' \
			$(call PNR_SCRIPT,scripts/clock_tree_rebuild.tcl) \
			> $(ANALYSIS_BUILD)/slice-clock-rebuild-moved.log 2>&1 \
			|| { tail -5 $(ANALYSIS_BUILD)/slice-clock-rebuild-moved.log; exit 1; }; \
		sed -n '/^clock tree rebuild/,$$p' $(ANALYSIS_BUILD)/slice-clock-rebuild-moved.log | grep -v '^\['; \
	fi

# Setup paths by class on sign-off's own layout database and SS extraction
# (OpenROAD reads sign-off's database), and the routed DEF's setup repair
# buffers by the class of the paths they sit on (run record speed-01)
PATHS_SLACK_PS ?= 100
PATHS_LEVEL_slice := slice
PATHS_LEVEL_top := top
PATHS_LIBS_slice = $(ASAP7_SS_LIBS) $(SRAM_LIB)
PATHS_LIBS_top = $(TOP_SS_LIBS) $(abspath $(TOP_SLICE_LIB_SLOW))
PATHS_SDC_slice := constraints/mcc_slice/func.sdc
PATHS_SDC_top := constraints/mcc_top/func.sdc
.PHONY: path-classes repair-classes
path-classes:
	test -f $(ANALYSIS_SIGNOFF)/parasitics/SS.spef || (echo "path-classes: no SS extraction in $(ANALYSIS_SIGNOFF)"; exit 1)
	mkdir -p $(ANALYSIS_BUILD)
	PATHS_LIBS="$(PATHS_LIBS_$(ANALYSIS_LEVEL))" PATHS_ODB=$(ANALYSIS_SIGNOFF)/layout/final.odb \
	PATHS_SPEF=$(ANALYSIS_SIGNOFF)/parasitics/SS.spef PATHS_SDC=$(PATHS_SDC_$(ANALYSIS_LEVEL)) \
	PATHS_SLACK_PS=$(PATHS_SLACK_PS) PATHS_OUT=$(ANALYSIS_BUILD)/$(ANALYSIS_NAME)-paths.tsv \
	openroad -exit scripts/path_classes.tcl > $(ANALYSIS_BUILD)/$(ANALYSIS_NAME)-paths.log 2>&1 \
		|| { tail -5 $(ANALYSIS_BUILD)/$(ANALYSIS_NAME)-paths.log; exit 1; }
	python3 scripts/path_classes.py paths $(ANALYSIS_BUILD)/$(ANALYSIS_NAME)-paths.tsv --level $(ANALYSIS_LEVEL)

repair-classes:
	test -f $(ANALYSIS_ODB:.odb=.def) || (echo "repair-classes: no routed $(ANALYSIS_LEVEL)"; exit 1)
	python3 scripts/path_classes.py repairs $(ANALYSIS_ODB:.odb=.def) --level $(ANALYSIS_LEVEL)
