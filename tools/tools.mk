THREADS ?= 4

# synthesis
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)

# placement and routing
PNR_TOOL = laypnr
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)
PNR_LOG = -log
PNR_VERSION = $(shell $(PNR_TOOL) --version 2>/dev/null | head -1)

# simulation and equivalence
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck
