THREADS ?= 4

# synthesis
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)

# placement and routing
PNR_TOOL = laypnr
PNR_HOOKS = tools/laypnr_hooks.tcl
PNR_RUN = PNR_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)
PNR_LOG = -log
PNR_VERSION = $(shell $(PNR_TOOL) --version 2>/dev/null | head -1)

# simulation and equivalence
SIM_TOOL = poppy
SIM_VERILATE = $(SIM_TOOL) verilate
SIM_FOURSTATE = $(SIM_TOOL) sim --timescale 1ns/1ps --seed 1 --threads $(THREADS) -f
EQUIV_TOOL = eqcheck

# Equivalence of a layout's netlist with the RTL. The chains are stitched by
# then, so scan_en is held at 0 and the scan outputs, which the RTL ties,
# are taken off both designs. eqcheck refuses paths through links and
# inputs in its own folder, so it runs in the real folder with its inputs
# one below.
EQUIV_DB := 3_3_scan_stitch
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
EQUIV_JOB = tools/eqcheck_job.yaml
macro_libs = $(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
comma := ,
empty :=
space := $(empty) $(empty)

$(BUILD)/%/equiv/passed: $(BUILD)/%/$(EQUIV_DB).odb $(BUILD)/%/1_synth.v $(EQUIV_JOB)
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp -r $(BUILD)/$*/stages $(@D)/in/stages
	$(SYNTH_TOOL) ref --top $($*_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --lib ,$(call macro_libs,$*)) \
	  $(addprefix --blackbox ,$($*_MACROS) $($*_BLACKBOXES)) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $(@D)/in/ref.v $($*_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }
	sed -e '/^module /,/);/{/^ *scan_out,$$/d}' -e 's/^ output \(\[[0-9:]*\] \)\?scan_out;/ wire \1scan_out;/' \
	  $(BUILD)/$*/$(EQUIV_DB).v > $(@D)/in/net.v
	! grep -q '^ output .*scan_out;' $(@D)/in/net.v
	sed -e "s|TOP|$($*_TOP)|" -e "s|THREADS|$(THREADS)|" \
	  -e "s|LIBERTY|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS) $(call macro_libs,$*),'$(lib)'))|" $(EQUIV_JOB) > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; test $$status -eq 0
	touch $@

# every tool that the build and CI call must be installed
.PHONY: tools-check
tools-check:
	@for tool in signoff $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) openroad verilator yosys klayout; do \
	  command -v $$tool > /dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done
