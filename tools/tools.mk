# Tool commands. Make files outside tools/ use only the variables defined here.

TOOLS := $(CURDIR)/tools
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck
POPPY := poppy

# synthesis
# The caller exports SYNTH_TOP, SYNTH_OUT, SYNTH_RTL, SYNTH_SDC, SYNTH_LIBS,
# SYNTH_MACRO_LIBS, SYNTH_LEFS, SYNTH_DONT_USE, SYNTH_THREADS, SYNTH_PARAMETERS
# and SYNTH_BLACKBOXES.
# The inner shell reads SYNTH_OUT from the caller's environment, which the
# outer one would expand before the caller's assignments take effect.
SYNTHESIZE = TMPDIR=/tmp sh -c '$(GATESYN) --run-record "$$SYNTH_OUT/run.json" $(TOOLS)/synth.tcl'

# place and route: the stock flow's make file, with the router as its OpenROAD
PNR_THREADS := 4
PNR_FLOW = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS)

# A script in the router's own session: $(call PNR_SCRIPT,script) with its
# inputs in the environment.
PNR_SCRIPT = $(LAYPNR) -no_init -threads $(PNR_THREADS) -exit $(1)

# equivalence of a placed level against its RTL, with EQUIV_* in the environment
EQUIVALENCE = bash $(TOOLS)/equiv.sh
# equivalence of a changed RTL unit against its reference RTL, likewise
RTL_EQUIVALENCE = bash $(TOOLS)/equiv_rtl.sh

# recipes of the simulator
include $(TOOLS)/poppy.mk $(TOOLS)/scan_sim.mk
