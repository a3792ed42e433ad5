# Testbench of mcc_top: the runs of designs/mcc_top.json, built with Verilator
# as sign-off builds them, and again in the four-state simulator

BENCH_BUILD := build/tb
BENCH_DESIGN := designs/mcc_top.json
BENCH_CONFIG := signoff/mcc_top.common.toml
BENCH_THREADS ?= 4
BENCH_PENDING := tb/pending

BENCH_QUERY = python3 -c 'import json, sys; design = json.load(open("$(BENCH_DESIGN)")); print($(1))'
BENCH_RTL := $(shell $(call BENCH_QUERY," ".join(design["files"])))
BENCH_TB := $(shell $(call BENCH_QUERY," ".join(design["bench"]["files"]) if design["bench"] else ""))
BENCH_PERIOD := $(shell $(call BENCH_QUERY,design["clocks"][0]["period_ns"]))

# simulation models of the macros, from the sign-off configuration
BENCH_MODELS := $(shell python3 -c 'import tomllib; config = tomllib.load(open("$(BENCH_CONFIG)", "rb")); \
	print(" ".join(m for macro in config.get("macro", []) for m in macro.get("model", [])))')
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_BINARY := $(BENCH_BUILD)/verilator/mcc_tb

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_DESIGN) $(BENCH_CONFIG)
	@test -n "$(BENCH_RTL)" || (echo "bench: $(BENCH_DESIGN) lists no RTL files"; exit 1)
	@test -n "$(BENCH_TB)" || (echo "bench: $(BENCH_DESIGN) has no bench"; exit 1)
	mkdir -p $(@D)
	TMPDIR=/tmp verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique --top-module mcc_tb -j $(BENCH_THREADS) \
		--Mdir $(@D) -o mcc_tb $(BENCH_RTL) $(BENCH_MODELS) -v $(BENCH_CELLS) $(BENCH_TB) \
		> $(BENCH_BUILD)/verilator.log 2>&1 || (grep -m 20 Error $(BENCH_BUILD)/verilator.log; exit 1)

# $(call BENCH_JUDGE,log): the last line of the run is BENCH PASS and nothing failed
BENCH_JUDGE = last=$$(grep -v '^- ' $(1) | tail -n 1); \
	[ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(1)

# $(call BENCH_RUNS,command): each run of the design file, as in sign-off,
# judged against the misses listed in tb/pending
define BENCH_RUNS
	@mkdir -p $(BENCH_BUILD)/runs
	@passed=0; failed=0; listed=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
		log=$(BENCH_BUILD)/runs/$$name.log; \
		$(1) || true; \
		if $(call BENCH_JUDGE,$$log); then \
			if grep -q "^mcc_top:bench:run/$$name " $(BENCH_PENDING) 2>/dev/null; then \
				echo "FAIL  $$name passes but is listed in $(BENCH_PENDING)"; failed=$$((failed + 1)); \
			else \
				echo "PASS  $$name"; passed=$$((passed + 1)); \
			fi; \
		elif grep -q "^mcc_top:bench:run/$$name " $(BENCH_PENDING) 2>/dev/null; then \
			echo "MISS  $$name (listed): $$(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' $$log)"; listed=$$((listed + 1)); \
		else \
			echo "FAIL  $$name: $$(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' $$log), see $$log"; \
			failed=$$((failed + 1)); \
		fi; \
	done < <($(call BENCH_QUERY,"\n".join(design["bench"]["plusargs"]))); \
	echo "$$passed passed, $$failed failed, $$listed listed"; \
	[ $$failed -eq 0 ] && [ $$((passed + listed)) -gt 0 ]
endef

.PHONY: bench
bench: $(BENCH_BINARY)
	$(call BENCH_RUNS,$(BENCH_BINARY) +verilator+seed+1 $$plusargs +period_ns=$(BENCH_PERIOD) > $$log 2>&1)

# The same runs in four states
.PHONY: bench-four-state
bench-four-state:
	@test -n "$(BENCH_RTL)" || (echo "bench-four-state: $(BENCH_DESIGN) lists no RTL files"; exit 1)
	@test -n "$(BENCH_TB)" || (echo "bench-four-state: $(BENCH_DESIGN) has no bench"; exit 1)
	$(call BENCH_RUNS,$(call FOUR_STATE_BENCH,$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB),$$plusargs +period_ns=$(BENCH_PERIOD),$$log))

# The same run on RTL whose fill-valid register keeps its unknown start value
# through reset must fail.
XPROP_BAD := $(BENCH_BUILD)/xprop_bad
.PHONY: xprop-bad
xprop-bad:
	@mkdir -p $(XPROP_BAD)
	sed 's/fill_valid_q <= 1.b0;/fill_valid_q <= fill_valid_q;/' rtl/mcc_fill_port.sv > $(XPROP_BAD)/mcc_fill_port.sv
	@! cmp -s rtl/mcc_fill_port.sv $(XPROP_BAD)/mcc_fill_port.sv || (echo "xprop-bad: the patch changed nothing"; exit 1)
	@$(call FOUR_STATE_BENCH,$(filter-out rtl/mcc_fill_port.sv,$(BENCH_RTL)) $(XPROP_BAD)/mcc_fill_port.sv $(BENCH_MODELS) $(BENCH_TB),+test=xprop +seed=1 +period_ns=$(BENCH_PERIOD),$(XPROP_BAD)/xprop.log) || true
	@if ( $(call BENCH_JUDGE,$(XPROP_BAD)/xprop.log) ); then echo "xprop-bad: the run passed"; exit 1; fi
	$(call CHECK_BAD,xprop,$(XPROP_BAD)/xprop.log,BENCH FAIL.*fill x,the fill-valid register without reset)

# A short four-state run in which no control output is unknown after reset
.PHONY: xprop
xprop:
	@test -n "$(BENCH_RTL)" || (echo "xprop: $(BENCH_DESIGN) lists no RTL files"; exit 1)
	@test -n "$(BENCH_TB)" || (echo "xprop: $(BENCH_DESIGN) has no bench"; exit 1)
	@mkdir -p $(BENCH_BUILD)
	@$(call FOUR_STATE_BENCH,$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB),+test=xprop +seed=1 +period_ns=$(BENCH_PERIOD),$(BENCH_BUILD)/xprop.log); \
	if $(call BENCH_JUDGE,$(BENCH_BUILD)/xprop.log); then \
		echo "xprop: no control output unknown after reset (1 passed, 0 failed)"; \
	else \
		grep -m 5 -e '^ERROR' -e 'BENCH FAIL' -e 'rror' $(BENCH_BUILD)/xprop.log; \
		echo "xprop: see $(BENCH_BUILD)/xprop.log (0 passed, 1 failed)"; exit 1; \
	fi
