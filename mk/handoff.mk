# Constraints of the hand-off: a self-contained SDC for each mode and corner,
# and their check in sessions that read the hand-off alone

HANDOFF_MODES := func shift

# $(call HANDOFF_SDC_RUN,corner name,SS|TT|FF): the SDCs of every mode at one
# corner, in a session of their own on the routed top
HANDOFF_SDC_RUN = HANDOFF_CORNER=$(1) HANDOFF_ODB=$(TOP_FINAL)/6_final.odb \
	HANDOFF_SPEF=$(TOP_FINAL)/6_final.spef HANDOFF_OUT=$(abspath $(HANDOFF)) \
	HANDOFF_MODES="$(foreach mode,$(HANDOFF_MODES),$(mode)=constraints/mcc_top/$(mode).sdc)" \
	HANDOFF_LIBS="$(call TOP_CORNER_LIBS,$(2)) $(abspath $(TOP_SLICE_VIEWS))/mcc_slice_$(1).lib" \
	$(call PNR_SCRIPT,scripts/handoff_sdc.tcl)

# $(call HANDOFF_CHECK_RUN,folder,mode,corner name,SS|FF,sdc,log): one mode and
# corner from the hand-off files and the kit's cells only
HANDOFF_CHECK_RUN = HANDOFF_CHECK_LABEL="$(1) $(2) $(3)" \
	HANDOFF_CHECK_NETLIST=$(1)/mcc_top.v HANDOFF_CHECK_SPEF=$(1)/mcc_top.spef \
	HANDOFF_CHECK_LIBS="$(call TOP_CORNER_LIBS,$(4)) $(1)/slice/mcc_slice_$(3).lib" \
	HANDOFF_CHECK_SDC=$(5) $(call PNR_SCRIPT,scripts/check_handoff.tcl) > $(6) 2>&1
HANDOFF_CHECK_CORNERS := slow:SS fast:FF
HANDOFF_CHECK_FOLDERS ?= $(HANDOFF)

.PHONY: handoff-check handoff-check-bad
handoff-check:
	@failed=0; \
	for folder in $(HANDOFF_CHECK_FOLDERS); do \
		mkdir -p $$folder/check; \
		for mode in $(HANDOFF_MODES); do \
			for corner in $(HANDOFF_CHECK_CORNERS); do \
				name=$${corner%%:*}; log=$$folder/check/$$mode-$$name.log; \
				$(call HANDOFF_CHECK_RUN,$$folder,$$mode,$$name,$${corner##*:},$$folder/mcc_top_$${mode}_$$name.sdc,$$log) \
					|| failed=$$((failed + 1)); \
				grep -h "^handoff check.*\(WNS\|FAIL\)" $$log; \
				grep -q "^handoff check.*: PASS$$" $$log || { tail -3 $$log; failed=$$((failed + 1)); }; \
			done; \
		done; \
	done; \
	[ $$failed -eq 0 ]

# a hand-off SDC that still sources the sign-off helper
handoff-check-bad:
	@mkdir -p $(HANDOFF)/check
	@! $(call HANDOFF_CHECK_RUN,$(HANDOFF),func,slow,SS,tests/cases/handoff_sources_helper.sdc,$(HANDOFF)/check/bad.log)
	$(call CHECK_BAD,hand-off check,$(HANDOFF)/check/bad.log,handoff_sources_helper.sdc line [0-9]* sources a file,the SDC that sources the sign-off helper)

checks-bad: handoff-check-bad

# the pins that move between the steppings, for the integration notes, from the
# pin orders of both hand-off folders (make handoff for a and b first)
.PHONY: pin-moves
pin-moves:
	python3 scripts/pin_moves.py build/handoff/a/mcc_top_pins.csv build/handoff/b/mcc_top_pins.csv doc/pin_moves.rst

# The hand-off LEFs (both tops and the slice) and pin orders of both steppings
# equal release 1.1's: runs/release-1.1-views.md5 holds the checksums of
# release 1.1's files (its release run, commit a1a8024) under the paths where
# make handoff writes them. A top that holds SLVT cells has one obstruction
# more in its abstract, the SLVT implant layers (SLVTN, SLVTP) over its
# outline: such a LEF passes only if it equals release 1.1's once those four
# lines are taken out, and the line says so. The bad case alters one checksum.
VIEWS_WITHOUT_SLVT = sed '/^    LAYER SLVT[NP] ;$$/,+1d'
VIEWS_MD5 ?= runs/release-1.1-views.md5
.PHONY: views-1.1 views-1.1-bad
views-1.1:
	@status=0; while read -r sum file; do \
		if [ ! -f "$$file" ]; then echo "$$file: FAILED (missing)"; status=1; \
		elif [ "$$(md5sum < "$$file" | cut -d' ' -f1)" = "$$sum" ]; then echo "$$file: OK"; \
		elif [ "$${file##*/}" = mcc_top.lef ] && \
			[ "$$($(VIEWS_WITHOUT_SLVT) "$$file" | md5sum | cut -d' ' -f1)" = "$$sum" ]; then \
			echo "$$file: OK but for the SLVT implant obstruction (LAYER SLVTN and SLVTP over the outline)"; \
		else echo "$$file: FAILED"; status=1; fi; \
	done < $(VIEWS_MD5); exit $$status

views-1.1-bad:
	@mkdir -p build/checks/views_bad_top
	sed '1s/^./0/' runs/release-1.1-views.md5 > build/checks/views_bad.md5
	@! cmp -s runs/release-1.1-views.md5 build/checks/views_bad.md5 || (echo "views-1.1-bad: the bad copy is unchanged"; exit 1)
	@! $(MAKE) --no-print-directory views-1.1 VIEWS_MD5=build/checks/views_bad.md5 > build/checks/views_bad.log 2>&1
	$(call CHECK_BAD,release 1.1 views,build/checks/views_bad.log,mcc_top.lef: FAILED,one checksum altered)
	# a top LEF that differs from release 1.1's beyond the SLVT obstruction: one pin shape moved
	test -f build/handoff/a/mcc_top.lef || (echo "views-1.1-bad: no hand-off LEF, run make handoff"; exit 1)
	sed '0,/^        RECT /s/^        RECT  *\([0-9.]*\) /        RECT  9\1 /' build/handoff/a/mcc_top.lef > build/checks/views_bad_top/mcc_top.lef
	@! cmp -s build/handoff/a/mcc_top.lef build/checks/views_bad_top/mcc_top.lef || (echo "views-1.1-bad: the moved pin is unchanged"; exit 1)
	head -1 runs/release-1.1-views.md5 | sed 's|build/handoff/a/mcc_top.lef|build/checks/views_bad_top/mcc_top.lef|' > build/checks/views_bad_top.md5
	@! $(MAKE) --no-print-directory views-1.1 VIEWS_MD5=build/checks/views_bad_top.md5 > build/checks/views_bad_top.log 2>&1
	$(call CHECK_BAD,release 1.1 views,build/checks/views_bad_top.log,views_bad_top/mcc_top.lef: FAILED,the top LEF with one pin shape moved)
