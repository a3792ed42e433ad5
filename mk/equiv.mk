# mcc_top: equivalence of the routed top against its RTL

# set on use, since this file is read before top.mk
TOP_EQUIV_WORK = $(TOP_BUILD)/equiv/$(TOP_STEPPING)

# Every slice is compared at its pins, so its RTL stays out of the reference
# and its timing view stands in for it as a macro.
.PHONY: top-equiv
top-equiv:
	test -f $(TOP_FINAL)/6_final.odb || (echo "top-equiv: no routed top for stepping $(TOP_STEPPING)"; exit 1)
	EQUIV_WORK=$(TOP_EQUIV_WORK) EQUIV_TOP=mcc_top EQUIV_ODB=$(TOP_FINAL)/6_final.odb \
	EQUIV_STAGES=$(TOP_BUILD)/synth/stages EQUIV_RTL="$(filter-out rtl/mcc_slice.sv,$(TOP_RTL))" \
	EQUIV_LIBS="$(TOP_SS_LIBS)" EQUIV_MACRO_LIBS="$(abspath $(TOP_SLICE_LIB_SLOW))" EQUIV_CLOCKS="clk ref_clk" \
	EQUIV_CONSTANTS="scan_en 0" EQUIV_RESETS="rst_n 0 ref_rst_n 0" EQUIV_REMOVED="scan_out*" EQUIV_PARAMETERS="" \
	EQUIV_THREADS=$(PNR_THREADS) $(EQUIVALENCE)
