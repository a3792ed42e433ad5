# Murphi protocol models, run by hand and never in CI

MODEL_BUILD := build/model
MODEL_NAMES := mcc_messages mcc_pending_pipe
MODEL_THREADS ?= 4

# Both models always run, and the target fails if either one does. rumur
# fixes the thread count in the C it writes, so every run regenerates it.
.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  if rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	       --output $(MODEL_BUILD)/$$name.c model/$$name.m \
	     && cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread \
	     && $(MODEL_BUILD)/$$name > $$log 2>&1 \
	     && grep -q "No error found" $$log; then \
	    echo "model $$name: pass, $$(grep -oE '[0-9]+ states, [0-9]+ rules fired' $$log), $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "model $$name: FAIL, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
