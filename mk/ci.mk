# What continuous integration runs at every landing: the function checks of
# sign-off, the slice through placement with its equivalence, early and
# floorplan checks, the top's early checks on its synthesized netlist,
# stepping B's configuration with the stepping comparison's small cases, and
# the proof of each RTL change since release 1.1.

CI_BUILD := build/ci
CI_THREADS ?= 6

# The top synthesized with the slice as a bare black box, for the early check.
# A level that is not placed here has no taps to judge, and the slice's ports
# come from its RTL.
CI_TOP_NETLIST := $(CI_BUILD)/top-synth/mcc_top.v

$(CI_TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=mcc_top SYNTH_OUT=$(@D) SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(TOP_SS_LIBS)" SYNTH_MACRO_LIBS="" SYNTH_LEFS="$(TOP_LEFS)" \
	SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_THREADS=$(PNR_THREADS) SYNTH_PARAMETERS="" \
	SYNTH_BLACKBOXES=mcc_slice $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)

.PHONY: ci-function
ci-function:
	signoff run signoff/mcc_top.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
		--out $(CI_BUILD)/mcc_top-function
	signoff run signoff/mcc_slice.toml --only lock,design -j $(CI_THREADS) \
		--out $(CI_BUILD)/mcc_slice-function

.PHONY: ci-top-early
ci-top-early: $(CI_TOP_NETLIST)
	signoff run signoff/mcc_top.toml --early $(CI_TOP_NETLIST) -j $(CI_THREADS) \
		--out $(CI_BUILD)/mcc_top-early

# stepping B's configuration, and the stepping comparison on its small cases
.PHONY: ci-stepping-b
ci-stepping-b:
	signoff validate signoff/mcc_top-b.toml
	signoff run signoff/mcc_top-b.toml --only lock -j $(CI_THREADS) --out $(CI_BUILD)/mcc_top-b-lock
	$(MAKE) --no-print-directory compare-steppings-bad

# the RTL changes since release 1.1, each proved equal to release 1.1's RTL, and
# a bad change failing that proof
.PHONY: ci-rtl-equiv
ci-rtl-equiv:
	$(MAKE) --no-print-directory rtl-equiv PNR_THREADS=$(CI_THREADS)
	$(MAKE) --no-print-directory rtl-equiv-bad PNR_THREADS=$(CI_THREADS)

# Each step runs even when one before it failed; the summary line counts them.
CI_STEPS := ci-function slice-ci ci-top-early ci-stepping-b ci-rtl-equiv

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); \
		else \
			echo "== $$step failed"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
