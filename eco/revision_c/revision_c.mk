# Revision C, filled blocks with their support: revision B's patches and
# the patches beside this file applied to a copy of the RTL, model and
# bench, and the stripe of each grade changed by a metal-only ECO on its
# routed database, with spare cells only.
REVISION_C := $(BUILD)/revision_c
REVISION_C_SOURCE := $(BASE_BUILD)/revision_c/source
REVISION_C_PATCHES ?= $(REVISION_B_PATCHES) eco/revision_c/rtl.patch eco/revision_c/model.patch eco/revision_c/bench.patch
REVISION_C_STRIPE := $(REVISION_C)/vrt_stripe
REVISION_C_START := $(BUILD)/vrt_stripe
revision_c_rtl = $(patsubst rtl/%,$(REVISION_C_SOURCE)/rtl/%,$(1))

# the patched copy, shared by the grades
$(REVISION_C_SOURCE)/.patch.sum: $(REVISION_C_PATCHES) $(REVISION_B_COPIED) FORCE
	$(call revision_b_checksum,)

$(REVISION_C_SOURCE)/.patched: $(REVISION_C_SOURCE)/.patch.sum
	rm -rf $(addprefix $(@D)/,rtl model tb)
	cp -r rtl model tb $(@D)/
	for patch in $(REVISION_C_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(@D) < $$patch || exit 1; \
	done
	touch $@

.PHONY: revision_c-source
revision_c-source: $(REVISION_C_SOURCE)/.patched

# the patched stripe, synthesized as revision A's
REVISION_C_RTL := $(call revision_c_rtl,$(vrt_stripe_RTL))
$(REVISION_C_RTL): $(REVISION_C_SOURCE)/.patched
	@test -f $@

$(REVISION_C_STRIPE)/.synth.sum: $(REVISION_C_RTL) $(SYNTH_SCRIPT) tools/tools.mk flow/vrt_stripe/config.mk \
  constraints/vrt_stripe_func.sdc FORCE
	$(call checksum,'$(vrt_stripe_BLACKBOXES)' '$(vrt_stripe_MACROS)' '$(SYNTH_VERSION)')

$(REVISION_C_STRIPE)/1_synth.v: $(REVISION_C_STRIPE)/.synth.sum
	@mkdir -p $(@D)/reports
	LEVEL=vrt_stripe TOP=vrt_stripe RTL_FILES='$(REVISION_C_RTL)' BLACKBOXES='$(vrt_stripe_BLACKBOXES)' \
	RESETS='$(vrt_stripe_RESETS)' MACROS='$(vrt_stripe_MACROS)' SDC=constraints/vrt_stripe_func.sdc BUILD_DIR=$(@D) \
	$(SYNTH_RUN) > $(@D)/1_synth.log 2>&1 || { tail -30 $(@D)/1_synth.log; exit 1; }
	@cat $(@D)/reports/synth_vt.rpt

.PRECIOUS: $(REVISION_C_STRIPE)/1_synth.v $(REVISION_C_STRIPE)/.synth.sum

# The start's setup slack and arrival at every net's driver, at SS, which
# keep the change's loads off nets that have little slack.
REVISION_C_RUN = LEVEL=vrt_stripe TOP=vrt_stripe MACROS='$(vrt_stripe_MACROS)' BUILD_DIR=$(REVISION_C_STRIPE) FLOW_DIR=flow/vrt_stripe
REVISION_C_SCRIPTS := flow/scripts/platform.tcl flow/vrt_stripe/settings.tcl constraints/vrt_stripe_func.sdc $(PNR_HOOKS)
REVISION_C_SLACK := $(REVISION_C_STRIPE)/start_slack.txt
$(REVISION_C_STRIPE)/.start_slack.sum: eco/revision_c/slack.tcl $(REVISION_C_START)/$(final_DB).odb \
  $(REVISION_C_START)/$(final_DB).spef $(REVISION_C_SCRIPTS) FORCE
	$(call checksum,'$(PNR_VERSION)')

$(REVISION_C_SLACK): $(REVISION_C_STRIPE)/.start_slack.sum
	$(REVISION_C_RUN) STAGE=start_slack CORNER=ss IN_DB=$(REVISION_C_START)/$(final_DB).odb \
	SPEF=$(REVISION_C_START)/$(final_DB).spef OUT=$@ $(PNR_RUN) $(PNR_LOG) $(basename $@).log eco/revision_c/slack.tcl \
	  > /dev/null || { tail -20 $(basename $@).log; exit 1; }

# The change on spare cells: change.sv over the start's signals that
# change.txt names, mapped to the spare types, each gate and flop on a
# free spare near its pins, and compared with the synthesized stripe.
REVISION_C_MAPPING := $(REVISION_C_STRIPE)/mapping.txt
REVISION_C_YOSYS_VERSION := $(shell yosys -V 2>/dev/null)
$(REVISION_C_STRIPE)/.mapping.sum: eco/revision_c/map_spares.py eco/revision_b/patch.py eco/revision_c/change.sv \
  eco/revision_c/change.txt $(REVISION_C_STRIPE)/1_synth.v $(REVISION_C_START)/$(final_DB).v \
  $(REVISION_C_START)/$(final_DB).def $(REVISION_C_SLACK) FORCE
	$(call checksum,'$(REVISION_C_YOSYS_VERSION)')

$(REVISION_C_MAPPING): $(REVISION_C_STRIPE)/.mapping.sum
	$(PYTHON_EXE) eco/revision_c/map_spares.py --routed $(REVISION_C_START)/$(final_DB).v \
	  --def $(REVISION_C_START)/$(final_DB).def --new $(REVISION_C_STRIPE)/1_synth.v \
	  --change eco/revision_c/change.sv --binding eco/revision_c/change.txt --lib $(REVISION_B_LIBS) \
	  --hold scan_en test_mode --slack $(REVISION_C_SLACK) --work $(REVISION_C_STRIPE)/mapping --out $@ \
	  > $(REVISION_C_STRIPE)/mapping.log 2>&1 || { tail -5 $(REVISION_C_STRIPE)/mapping.log; exit 1; }
	@cat $(REVISION_C_STRIPE)/mapping.log

# The tops' wires over every copy of the stripe, which the change's wires
# keep clear of: the base's top and, in the grade that has one, the late
# change's.
REVISION_C_TOP_DEFS := $(BUILD)/shuksan_vrt/$(final_DB).def $(if $(GRADE),,$(ECO_DIR)/$(final_DB).def)
REVISION_C_TOP_WIRES := $(REVISION_C_STRIPE)/top_wires.txt
$(REVISION_C_STRIPE)/.top_wires.sum: eco/revision_c/top_wires.py $(REVISION_C_TOP_DEFS) $(SHUKSAN_VIEW_DIR)/vrt_stripe.lef FORCE
	$(call checksum,)

$(REVISION_C_TOP_WIRES): $(REVISION_C_STRIPE)/.top_wires.sum
	$(PYTHON_EXE) eco/revision_c/top_wires.py --def $(REVISION_C_TOP_DEFS) --instance u_stripe0 u_stripe1 u_stripe2 u_stripe3 \
	  --block $(SHUKSAN_VIEW_DIR)/vrt_stripe.lef --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $@

# Layout steps, each a checksum and a database: the edit moves pins only,
# the route wires the change's nets alone in a session of its own from the
# edit's DEF, with every other net held, and its wires are spliced into
# that DEF. The final step extracts. No fill step runs: the fill stays.
define revision_c_image
	LEVEL=vrt_stripe DEF=$(basename $(1)).def IMAGE=$(dir $(1))images/$(notdir $(basename $(1))).png MACROS='$(vrt_stripe_MACROS)' \
	VIEW_LEFS= $(IMAGE_RUN) flow/scripts/image.tcl > $(dir $(1))images/$(notdir $(basename $(1))).log 2>&1 \
	  || { tail -20 $(dir $(1))images/$(notdir $(basename $(1))).log; exit 1; }
endef

$(REVISION_C_STRIPE)/.7_1_eco_edit.sum: eco/revision_c/edit.tcl $(REVISION_C_START)/$(final_DB).odb $(REVISION_C_MAPPING) \
  $(REVISION_C_SCRIPTS) FORCE
	$(call checksum,'$(PNR_VERSION)')

$(REVISION_C_STRIPE)/7_1_eco_edit.odb: $(REVISION_C_STRIPE)/.7_1_eco_edit.sum
	@mkdir -p $(@D)/reports $(@D)/images
	$(REVISION_C_RUN) IN_DB=$(REVISION_C_START)/$(final_DB).odb OUT_DB=$@ STAGE=7_1_eco_edit MAPPING=$(REVISION_C_MAPPING) \
	$(PNR_RUN) $(PNR_LOG) $(basename $@).log eco/revision_c/edit.tcl > /dev/null || { tail -40 $(basename $@).log; exit 1; }
	@grep -E '^(spares|pins moved)' $(basename $@).log
	$(call revision_c_image,$@)

$(REVISION_C_STRIPE)/.7_2_eco_route.sum: eco/revision_c/route.tcl eco/revision_c/splice.py eco/revision_c/load.tcl \
  $(REVISION_C_STRIPE)/7_1_eco_edit.odb $(REVISION_C_TOP_WIRES) $(REVISION_C_SLACK) $(REVISION_C_SCRIPTS) FORCE
	$(call checksum,'$(PNR_VERSION)')

$(REVISION_C_STRIPE)/7_2_eco_route.odb: $(REVISION_C_STRIPE)/.7_2_eco_route.sum
	$(REVISION_C_RUN) IN_DB=$(REVISION_C_STRIPE)/7_1_eco_edit.odb OUT_DEF=$(basename $@).scratch.def STAGE=7_2_eco_route \
	TOP_WIRES=$(REVISION_C_TOP_WIRES) START_SLACK=$(REVISION_C_SLACK) \
	$(PNR_RUN) $(PNR_LOG) $(basename $@).log eco/revision_c/route.tcl > /dev/null \
	  || { tail -40 $(basename $@).log; exit 1; }
	@grep -E '^(nets held|top wires|router violations)' $(basename $@).log
	$(PYTHON_EXE) eco/revision_c/splice.py $(REVISION_C_STRIPE)/7_1_eco_edit.def $(basename $@).scratch.def \
	  $(REVISION_C_STRIPE)/7_1_eco_edit.nets $(basename $@).spliced.def
	$(REVISION_C_RUN) IN_DEF=$(basename $@).spliced.def OUT_DB=$@ STAGE=7_2_eco_route \
	$(PNR_RUN) $(PNR_LOG) $(basename $@)_load.log eco/revision_c/load.tcl > /dev/null || { tail -20 $(basename $@)_load.log; exit 1; }
	@grep '^design rule violations' $(basename $@)_load.log
	cmp $(basename $@).spliced.def $(basename $@).def
	$(call revision_c_image,$@)

$(REVISION_C_STRIPE)/.final.sum: flow/scripts/final.tcl $(REVISION_C_STRIPE)/7_2_eco_route.odb $(REVISION_C_SCRIPTS) FORCE
	$(call checksum,'$(PNR_VERSION)')

$(REVISION_C_STRIPE)/$(final_DB).odb: $(REVISION_C_STRIPE)/.final.sum
	$(REVISION_C_RUN) IN_DB=$(REVISION_C_STRIPE)/7_2_eco_route.odb OUT_DB=$@ STAGE=$(final_DB) \
	$(PNR_RUN) $(PNR_LOG) $(basename $@).log flow/scripts/final.tcl > /dev/null || { tail -40 $(basename $@).log; exit 1; }
	@grep '^extracted' $(basename $@).log
	$(call revision_c_image,$@)

$(REVISION_C_STRIPE)/.gds.sum: flow/scripts/gds.py $(REVISION_C_STRIPE)/$(final_DB).odb FORCE
	$(call checksum,'$(vrt_stripe_MACROS)')

$(REVISION_C_STRIPE)/$(final_DB).gds: $(REVISION_C_STRIPE)/.gds.sum
	PLATFORM_DIR=$(PLATFORM_DIR) TOP=vrt_stripe MACROS='$(vrt_stripe_MACROS)' DEF=$(@D)/$(final_DB).def GDS=$@ \
	$(PYTHON_EXE) flow/scripts/gds.py > $(@D)/$(final_DB)_gds.log 2>&1 || { tail -20 $(@D)/$(final_DB)_gds.log; exit 1; }

# The stripe's views for the tops, each corner in a session of its own. The
# abstract keeps the wires' own shapes where the tops' wires run.
REVISION_C_VIEWS := $(REVISION_C)/views
$(REVISION_C_VIEWS)/.lef.sum: eco/revision_c/abstract.tcl eco/revision_c/merge_abstract.py $(REVISION_C_STRIPE)/$(final_DB).odb \
  $(REVISION_C_TOP_WIRES) FORCE
	$(call checksum,'$(PNR_VERSION)')

$(REVISION_C_VIEWS)/vrt_stripe.lef: $(REVISION_C_VIEWS)/.lef.sum
	$(REVISION_C_RUN) STAGE=abstract IN_DB=$(REVISION_C_STRIPE)/$(final_DB).odb OUT=$@ \
	$(PNR_RUN) $(PNR_LOG) $(@D)/vrt_stripe_lef.log eco/revision_c/abstract.tcl > /dev/null \
	  || { tail -20 $(@D)/vrt_stripe_lef.log; exit 1; }
	$(PYTHON_EXE) eco/revision_c/merge_abstract.py $(basename $@).bloated.lef $(basename $@).exact.lef $(REVISION_C_TOP_WIRES) $@

define revision_c_view
$$(REVISION_C_VIEWS)/.$(1).sum: flow/scripts/timing_view.tcl constraints/vrt_stripe_func.sdc $$(REVISION_C_STRIPE)/$$(final_DB).odb FORCE
	$$(call checksum,'$$(PNR_VERSION)')

$$(REVISION_C_VIEWS)/vrt_stripe_$(1).lib: $$(REVISION_C_VIEWS)/.$(1).sum
	$$(REVISION_C_RUN) STAGE=view_$(1) CORNER=$(1) IN_DB=$$(REVISION_C_STRIPE)/$$(final_DB).odb OUT=$$@ \
	$$(PNR_RUN) $$(PNR_LOG) $$(@D)/vrt_stripe_$(1).log flow/scripts/timing_view.tcl > /dev/null \
	  || { tail -20 $$(@D)/vrt_stripe_$(1).log; exit 1; }
endef
$(foreach corner,ss ff tt,$(eval $(call revision_c_view,$(corner))))

REVISION_C_STRIPE_VIEWS := $(REVISION_C_VIEWS)/vrt_stripe.lef $(foreach corner,ss ff tt,$(REVISION_C_VIEWS)/vrt_stripe_$(corner).lib)
.PHONY: vrt_stripe_c vrt_stripe_c-gds vrt_stripe_c-views vrt_stripe_c-clean
vrt_stripe_c: $(REVISION_C_STRIPE)/$(final_DB).odb
vrt_stripe_c-gds: $(REVISION_C_STRIPE)/$(final_DB).gds
vrt_stripe_c-views: $(REVISION_C_STRIPE_VIEWS)
vrt_stripe_c-clean:
	rm -rf $(REVISION_C_STRIPE) $(REVISION_C_VIEWS)

.PRECIOUS: $(REVISION_C_STRIPE)/%.odb $(REVISION_C_STRIPE)/%.sum $(REVISION_C_STRIPE)/.%.sum $(REVISION_C_MAPPING) \
  $(REVISION_C_TOP_WIRES) $(REVISION_C_SLACK)

# Revision C's own checks on the stripe: the change is metal only and every
# other net is byte-identical, each sink's clock latency at SS stays within
# 1 ps of the start's (C7), and the change's paths with their timing.
# The tolerance is a tenth of the routed hold margin. With every clock
# wire held and a free track kept beside it, only coupling to new wires
# moves a latency, by at most 0.5 ps in either grade, where a rerouted trunk
# moved hold by 11.4 ps.
REVISION_C_CHECK := $(REVISION_C)/owncheck
REVISION_C_LATENCY_TOLERANCE := 1.0
.PHONY: revision_c-metal-only revision_c-latency revision_c-paths revision_c-stripe-checks
revision_c-metal-only: $(REVISION_C_STRIPE)/$(final_DB).def
	@mkdir -p $(REVISION_C_CHECK)
	@$(PYTHON_EXE) eco/revision_c/metal_only.py --start $(REVISION_C_START)/$(final_DB).def --final $< \
	  --nets $(REVISION_C_STRIPE)/7_1_eco_edit.nets --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  | tee $(REVISION_C_CHECK)/metal_only.log; exit $${PIPESTATUS[0]}

revision_c-latency: $(REVISION_C_STRIPE)/$(final_DB).odb
	@mkdir -p $(REVISION_C_CHECK)
	@$(REVISION_C_RUN) BUILD_DIR=$(REVISION_C_CHECK) STAGE=latency CORNER=ss IN_DB=$(REVISION_C_START)/$(final_DB).odb \
	SPEF=$(REVISION_C_START)/$(final_DB).spef OUT=$(REVISION_C_CHECK)/latency_start.txt \
	$(PNR_RUN) $(PNR_LOG) $(REVISION_C_CHECK)/latency_start.log eco/revision_c/clock_latency.tcl > /dev/null \
	  || { tail -5 $(REVISION_C_CHECK)/latency_start.log; exit 1; }
	@status=0; \
	$(REVISION_C_RUN) BUILD_DIR=$(REVISION_C_CHECK) STAGE=latency CORNER=ss IN_DB=$< SPEF=$(basename $<).spef \
	OUT=$(REVISION_C_CHECK)/latency_final.txt REFERENCE=$(REVISION_C_CHECK)/latency_start.txt \
	TOLERANCE=$(REVISION_C_LATENCY_TOLERANCE) \
	$(PNR_RUN) $(PNR_LOG) $(REVISION_C_CHECK)/latency_final.log eco/revision_c/clock_latency.tcl > /dev/null || status=1; \
	grep -E '^(clock latency|PASS|FAIL)' $(REVISION_C_CHECK)/latency_final.log || { echo "FAIL  latency check: no result"; status=1; }; \
	exit $$status

revision_c-paths: $(REVISION_C_STRIPE)/$(final_DB).odb
	@mkdir -p $(REVISION_C_CHECK)
	@$(REVISION_C_RUN) BUILD_DIR=$(REVISION_C_CHECK) STAGE=paths IN_DB=$< SPEF=$(basename $<).spef MAPPING=$(REVISION_C_MAPPING) \
	OUT=$(REVISION_C_CHECK)/eco_paths.rpt $(PNR_RUN) $(PNR_LOG) $(REVISION_C_CHECK)/paths.log eco/revision_c/paths.tcl > /dev/null \
	  || { tail -5 $(REVISION_C_CHECK)/paths.log; exit 1; }
	@grep -E '^(paths of the change|whole stripe)' $(REVISION_C_CHECK)/paths.log

revision_c-stripe-checks:
	@status=0; \
	for check in revision_c-metal-only revision_c-latency revision_c-paths; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# the grade's stripe, in its own folder
ifeq ($(GRADE),)
.PHONY: $(foreach target,vrt_stripe_c vrt_stripe_c-gds vrt_stripe_c-views revision_c-stripe-checks,$(addprefix $(target)-,$(GRADES)))
$(foreach target,vrt_stripe_c vrt_stripe_c-gds vrt_stripe_c-views revision_c-stripe-checks,$(addprefix $(target)-,$(GRADES))):
	$(MAKE) --no-print-directory GRADE=$(lastword $(subst -, ,$@)) BUILD=$(BUILD)/$(lastword $(subst -, ,$@)) \
	  BASE_BUILD=$(BUILD) $(patsubst %-$(lastword $(subst -, ,$@)),%,$@)
endif
