# Sign-off of both levels, rebuilt from the checkout

SIGNOFF_BUILD := build/signoff-run
SIGNOFF_JOBS ?= 4
SIGNOFF_STEPPINGS ?= a

# $(call SIGNOFF_STEP,name,command): runs a step into its log and prints its
# verdict; the shell variables failed and open count the misses.
define SIGNOFF_STEP
	log=$(SIGNOFF_BUILD)/$(1).log; \
	echo "== $(1)"; \
	if $(2) > $$log 2>&1; then status=0; else status=$$?; fi; \
	verdict=$$(grep -h -o "^SIGNOFF [A-Z]*" $$log | tail -n 1); \
	if [ -n "$$verdict" ]; then \
		echo "$(1): $$verdict"; \
		case "$$verdict" in \
			"SIGNOFF PASS") ;; \
			"SIGNOFF OPEN") open=$$((open + 1)) ;; \
			*) failed=$$((failed + 1)) ;; \
		esac; \
	elif [ $$status -eq 0 ]; then \
		echo "$(1): done"; \
	else \
		tail -5 $$log; echo "$(1): FAIL, see $$log"; failed=$$((failed + 1)); \
	fi
endef

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_BUILD)
	@set -o pipefail; failed=0; open=0; \
	$(call SIGNOFF_STEP,slice-build,$(MAKE) --no-print-directory slice-place slice-gds slice-views); \
	slice_built=$$failed; \
	for stepping in $(SIGNOFF_STEPPINGS); do \
		if [ $$slice_built -eq 0 ]; then \
			$(call SIGNOFF_STEP,top-$$stepping-build,$(MAKE) --no-print-directory TOP_STEPPING=$$stepping top-place top-gds); \
		else \
			echo "top-$$stepping-build: FAIL, not run without the slice"; failed=$$((failed + 1)); \
		fi; \
	done; \
	$(call SIGNOFF_STEP,mcc_slice,signoff run $(SLICE_TOML) --out $(SLICE_BUILD)/signoff -j $(SIGNOFF_JOBS)); \
	for stepping in $(SIGNOFF_STEPPINGS); do \
		$(call SIGNOFF_STEP,mcc_top-$$stepping,signoff run $(TOP_TOML) -D stepping=$$stepping \
			-D slice_views=$(TOP_SLICE_VIEWS) -j $(SIGNOFF_JOBS)); \
		echo "== checks-$$stepping"; \
		if $(MAKE) --no-print-directory TOP_STEPPING=$$stepping checks | tee $(SIGNOFF_BUILD)/checks-$$stepping.log; then \
			grep -q "^OPEN" $(SIGNOFF_BUILD)/checks-$$stepping.log && open=$$((open + 1)); \
		else \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	if [ $$failed -gt 0 ]; then \
		echo "make signoff: FAIL, $$failed steps failed and $$open open"; exit 1; \
	elif [ $$open -gt 0 ]; then \
		echo "make signoff: NOT SIGNED OFF, $$open steps open on signoff/pending"; \
	else \
		echo "make signoff: SIGNED OFF, every level SIGNOFF PASS and every check passed"; \
	fi
