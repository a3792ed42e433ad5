# RTL changes after release 1.1, each proved equal to release 1.1's RTL: the
# changed unit is synthesized from the checkout and proved equal to the same
# unit at RTL_BASE, the commit that holds release 1.1's RTL (ECO 1 folded in,
# timeout 32). The specification's RTL change list gives each change and the
# report line behind it.

RTL_BASE := f517025
RTL_EQUIV_BUILD := build/rtl_equiv
RTL_EQUIV_LIBS = $(ASAP7_SS_LIBS)

# changed units, each with the files that it needs; macros take part by their
# behavioural models, whose memories are built from registers
RTL_CHANGES := mcc_sram_64x256
RTL_FILES_mcc_sram_64x256 := rtl/mcc_sram_64x256.sv rtl/mcc_clock_gate.sv rtl/models/fakeram7_64x256.sv
RTL_CLOCKS_mcc_sram_64x256 := clk
RTL_MEMORY_BITS := 20000

# $(call RTL_EQUIV_RUN,unit,work,new files): the proof of one unit
RTL_EQUIV_RUN = EQUIV_WORK=$(2) EQUIV_TOP=$(1) EQUIV_NEW="$(3)" \
	EQUIV_REF="$(addprefix $(RTL_EQUIV_BUILD)/base/,$(RTL_FILES_$(1)))" \
	EQUIV_LIBS="$(RTL_EQUIV_LIBS)" EQUIV_CLOCKS="$(RTL_CLOCKS_$(1))" EQUIV_CONSTANTS="" EQUIV_RESETS="" \
	EQUIV_MEMORY_BITS=$(RTL_MEMORY_BITS) EQUIV_THREADS=$(PNR_THREADS) $(RTL_EQUIVALENCE)

# release 1.1's files, from git
.PHONY: rtl-equiv-base
rtl-equiv-base:
	rm -rf $(RTL_EQUIV_BUILD)/base
	for file in $(sort $(foreach unit,$(RTL_CHANGES),$(RTL_FILES_$(unit)))); do \
		mkdir -p $(RTL_EQUIV_BUILD)/base/$$(dirname $$file); \
		git show $(RTL_BASE):$$file > $(RTL_EQUIV_BUILD)/base/$$file || exit 1; \
	done

.PHONY: rtl-equiv rtl-equiv-bad
rtl-equiv: rtl-equiv-base
	@failed=0; \
	for unit in $(RTL_CHANGES); do \
		echo "== $$unit against $(RTL_BASE)"; \
		$(MAKE) --no-print-directory rtl-equiv-unit RTL_UNIT=$$unit || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

.PHONY: rtl-equiv-unit
rtl-equiv-unit:
	$(call RTL_EQUIV_RUN,$(RTL_UNIT),$(RTL_EQUIV_BUILD)/$(RTL_UNIT),$(RTL_FILES_$(RTL_UNIT)))

# A bad change must fail: the SRAM's clock gate opened by the write strobe
# alone, so that reads lose their clock.
RTL_BAD_SRAM := $(RTL_EQUIV_BUILD)/bad/mcc_sram_64x256.sv
rtl-equiv-bad: rtl-equiv-base
	mkdir -p $(dir $(RTL_BAD_SRAM))
	sed 's/^    \.enable      (enable),/    .enable      (write),/' rtl/mcc_sram_64x256.sv > $(RTL_BAD_SRAM)
	@! cmp -s rtl/mcc_sram_64x256.sv $(RTL_BAD_SRAM) || (echo "rtl-equiv-bad: the bad copy equals the RTL"; exit 1)
	@! $(call RTL_EQUIV_RUN,mcc_sram_64x256,$(RTL_EQUIV_BUILD)/bad/work,$(RTL_BAD_SRAM) $(filter-out rtl/mcc_sram_64x256.sv,$(RTL_FILES_mcc_sram_64x256))) \
		> $(RTL_EQUIV_BUILD)/bad.log 2>&1
	$(call CHECK_BAD,RTL equivalence,$(RTL_EQUIV_BUILD)/bad.log,^equivalence: the designs differ,the SRAM clock gate opened by writes alone)
