# Prints the tree arguments of a flow configuration read with it:
#   make -s -f flow/mcc_slice/config.mk -f flow/common/print_cts_args.mk print-cts-args
.PHONY: print-cts-args
print-cts-args:
	@echo $(CTS_ARGS)
