SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.DEFAULT_GOAL := all

# Speed grades. The base closes at 1.06 GHz in build/. GRADE=1150 builds
# the 1.15 GHz grade from the same sources in a folder of its own, and the
# flow and the constraints read the grade from the environment.
GRADES := 1150
GRADE ?=
export GRADE
BUILD ?= build$(if $(GRADE),/$(GRADE))
BASE_BUILD ?= build

include tools/tools.mk
include tools/equiv.mk
-include model/murphi/model.mk
include scripts/checks.mk
# the late change hands off the constraints that its ECO patched
HANDOFF_ECO_SDC := $(BUILD)/shuksan_vrt_eco/constraints/shuksan_vrt_func.sdc $(BUILD)/shuksan_vrt_eco/constraints/shuksan_vrt_shift.sdc
include scripts/handoff.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS PLATFORM_DIR

# levels
LEVELS := $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))
PARTITIONS := vrt_stripe vrt_proj
include $(foreach level,$(LEVELS),flow/$(level)/config.mk)
include eco/eco.mk

# layouts are drawn by OpenROAD from each stage's DEF, and streamed to GDS
# by KLayout's Python module
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
PYTHON_EXE ?= python3

# stages after synthesis, in order: name, script, database
PNR_STAGES := floorplan scan_swap pdn global_place spares scan_stitch repair detail_place \
  clock_tree hold global_route detail_route route_repair fill final
floorplan_DB := 2_1_floorplan
scan_swap_DB := 2_2_scan_swap
pdn_DB := 2_3_pdn
global_place_DB := 3_1_global_place
spares_DB := 3_2_spares
scan_stitch_DB := 3_3_scan_stitch
repair_DB := 3_4_repair
detail_place_DB := 3_5_detail_place
report_DB := 3_6_report
clock_tree_DB := 4_1_cts
hold_DB := 4_2_hold
global_route_DB := 5_1_global_route
detail_route_DB := 5_2_detail_route
route_repair_DB := 5_3_route_repair
fill_DB := 5_4_fill
final_DB := 6_final

floorplan_FROM := 1_synth.v
scan_swap_FROM := $(floorplan_DB).odb
pdn_FROM := $(scan_swap_DB).odb
global_place_FROM := $(pdn_DB).odb
spares_FROM := $(global_place_DB).odb
scan_stitch_FROM := $(spares_DB).odb
repair_FROM := $(scan_stitch_DB).odb
detail_place_FROM := $(repair_DB).odb
report_FROM := $(detail_place_DB).odb
clock_tree_FROM := $(detail_place_DB).odb
hold_FROM := $(clock_tree_DB).odb
global_route_FROM := $(hold_DB).odb
detail_route_FROM := $(global_route_DB).odb
route_repair_FROM := $(detail_route_DB).odb
fill_FROM := $(route_repair_DB).odb
final_FROM := $(fill_DB).odb

# a level's own script of a stage takes the place of the generic one
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/scripts/$(2).tcl)

# what every layout stage reads besides its own script and the stage before
level_files = flow/scripts/platform.tcl $(PNR_HOOKS) $(wildcard flow/$(1)/*.tcl flow/$(1)/*.mk) $(wildcard constraints/$(1)_*.sdc) $($(1)_DEPENDS)

# A stage runs again only when the checksum of its inputs changes. The
# .sum file is rewritten only then, so its date alone drives make.
define checksum
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1) 'grade $(GRADE)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
$(BUILD)/%/.synth.sum: $$($$*_RTL) $(SYNTH_SCRIPT) tools/tools.mk flow/$$*/config.mk $$(wildcard constraints/$$*_func.sdc) $$($$*_DEPENDS) FORCE
	$(call checksum,'$($*_TOP)' '$($*_BLACKBOXES)' '$($*_MACROS)' '$($*_RESETS)' '$(SYNTH_VERSION)')

$(BUILD)/%/1_synth.v: $(BUILD)/%/.synth.sum
	@mkdir -p $(@D)/reports
	LEVEL=$* TOP='$($*_TOP)' RTL_FILES='$($*_RTL)' BLACKBOXES='$($*_BLACKBOXES)' RESETS='$($*_RESETS)' \
	MACROS='$($*_MACROS)' SDC=constraints/$*_func.sdc BUILD_DIR=$(@D) \
	$(SYNTH_RUN) > $(@D)/1_synth.log 2>&1 || { tail -30 $(@D)/1_synth.log; exit 1; }
	@cat $(@D)/reports/synth_vt.rpt

# layout stages
define pnr_stage
$$(BUILD)/%/.$(1).sum: $$$$(call stage_script,$$$$*,$(1)) $$$$(call level_files,$$$$*) $$(BUILD)/%/$$($(1)_FROM) FORCE
	$$(call checksum,'$$(PNR_VERSION)')

$$(BUILD)/%/$$($(1)_DB).odb: $$(BUILD)/%/.$(1).sum
	@mkdir -p $$(@D)/reports $$(@D)/images
	LEVEL=$$* TOP='$$($$*_TOP)' MACROS='$$($$*_MACROS)' BUILD_DIR=$$(@D) FLOW_DIR=flow/$$* \
	IN_DB=$$(@D)/$$($(1)_FROM) OUT_DB=$$@ STAGE=$$($(1)_DB) \
	$$(PNR_RUN) $$(PNR_LOG) $$(@D)/$$($(1)_DB).log $$(call stage_script,$$*,$(1)) > /dev/null \
	  || { tail -40 $$(@D)/$$($(1)_DB).log; exit 1; }
	LEVEL=$$* DEF=$$(@D)/$$($(1)_DB).def IMAGE=$$(@D)/images/$$($(1)_DB).png MACROS='$$($$*_MACROS)' \
	VIEW_LEFS='$$(filter %.lef,$$($$*_DEPENDS))' $$(IMAGE_RUN) flow/scripts/image.tcl > $$(@D)/images/$$($(1)_DB).log 2>&1 \
	  || { tail -20 $$(@D)/images/$$($(1)_DB).log; exit 1; }
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage))))

# the final stage writes its DEF, netlist and parasitics beside its
# database, so that a parallel make waits for them
$(BUILD)/%/$(final_DB).v $(BUILD)/%/$(final_DB).def $(BUILD)/%/$(final_DB).spef: $(BUILD)/%/$(final_DB).odb ;

# timing after placement, with scan and clock gates in
$(BUILD)/%/.report.sum: flow/scripts/report.tcl $$(call level_files,$$*) $(BUILD)/%/$(detail_place_DB).odb FORCE
	$(call checksum,'$(PNR_VERSION)')

$(BUILD)/%/reports/placed_timing.rpt: $(BUILD)/%/.report.sum
	LEVEL=$* TOP='$($*_TOP)' MACROS='$($*_MACROS)' BUILD_DIR=$(BUILD)/$* FLOW_DIR=flow/$* \
	IN_DB=$(BUILD)/$*/$(detail_place_DB).odb OUT_REPORT=$@ STAGE=$(report_DB) \
	$(PNR_RUN) $(PNR_LOG) $(BUILD)/$*/$(report_DB).log flow/scripts/report.tcl > /dev/null \
	  || { tail -40 $(BUILD)/$*/$(report_DB).log; exit 1; }
	@grep -A12 "^summary" $@ || true

# layout in GDS, the kit's cells merged into the final DEF
$(BUILD)/%/.gds.sum: flow/scripts/gds.py $(BUILD)/%/$(final_DB).odb FORCE
	$(call checksum,'$($*_MACROS)')

$(BUILD)/%/$(final_DB).gds: $(BUILD)/%/.gds.sum
	PLATFORM_DIR=$(PLATFORM_DIR) TOP='$($*_TOP)' MACROS='$($*_MACROS)' DEF=$(@D)/$(final_DB).def GDS=$@ \
	$(PYTHON_EXE) flow/scripts/gds.py > $(@D)/$(final_DB)_gds.log 2>&1 || { tail -20 $(@D)/$(final_DB)_gds.log; exit 1; }

# views of a partition for the level above: LEF abstract and Liberty at
# each corner, each in a session of its own
VIEW_CORNERS := ss ff tt
VIEWS := $(BUILD)/views

$(VIEWS)/%.lef: flow/scripts/abstract.tcl $(BUILD)/%/$(final_DB).odb
	@mkdir -p $(@D)
	LEVEL=$* TOP='$($*_TOP)' MACROS='$($*_MACROS)' BUILD_DIR=$(BUILD)/$* STAGE=abstract \
	IN_DB=$(BUILD)/$*/$(final_DB).odb OUT=$@ \
	$(PNR_RUN) $(PNR_LOG) $(@D)/$*_lef.log flow/scripts/abstract.tcl > /dev/null \
	  || { tail -20 $(@D)/$*_lef.log; exit 1; }

define timing_view
$$(VIEWS)/%_$(1).lib: flow/scripts/timing_view.tcl constraints/%_func.sdc $$(BUILD)/%/$$(final_DB).odb
	@mkdir -p $$(@D)
	LEVEL=$$* TOP='$$($$*_TOP)' MACROS='$$($$*_MACROS)' BUILD_DIR=$$(BUILD)/$$* STAGE=view_$(1) CORNER=$(1) \
	IN_DB=$$(BUILD)/$$*/$$(final_DB).odb OUT=$$@ \
	$$(PNR_RUN) $$(PNR_LOG) $$(@D)/$$*_$(1).log flow/scripts/timing_view.tcl > /dev/null \
	  || { tail -20 $$(@D)/$$*_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

# revision B, the vector floor, as an ECO on the routed front end
include eco/revision_b/revision_b.mk

# revision C, filled blocks with their support, as a metal-only ECO on the routed stripes
include eco/revision_c/revision_c.mk
include eco/revision_c/tops.mk

# targets per level
define level_targets
.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-place $(1)-all $(1)-check $(1)-clean
.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-final $(1)-gds $(1)-views $(1)-equiv
$(1)-synth: $$(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $$(BUILD)/$(1)/$$(pdn_DB).odb
$(1)-place: $$(BUILD)/$(1)/reports/placed_timing.rpt
$(1)-cts: $$(BUILD)/$(1)/$$(hold_DB).odb
$(1)-groute: $$(BUILD)/$(1)/$$(global_route_DB).odb
$(1)-route: $$(BUILD)/$(1)/$$(route_repair_DB).odb
$(1)-final: $$(BUILD)/$(1)/$$(final_DB).odb
$(1)-gds: $$(BUILD)/$(1)/$$(final_DB).gds
$(1)-views: $$(VIEWS)/$(1).lef $$(foreach corner,$$(VIEW_CORNERS),$$(VIEWS)/$(1)_$$(corner).lib)
$(1)-equiv: $$(BUILD)/$(1)/equiv/passed
$(1)-all $(1): $(1)-place
$(1)-check: $$(if $$(CHECK_DB),$$(CHECK_DB),$(1)-place)
	LEVEL=$(1) BUILD_DIR=$$(BUILD)/$(1) FLOW_DIR=flow/$(1) DB=$$(or $$(CHECK_DB),$$(BUILD)/$(1)/$$(detail_place_DB).odb) \
	$$(PNR_RUN) $$(PNR_LOG) $$(BUILD)/$(1)/check_floorplan.log scripts/check_floorplan.tcl
$(1)-clean:
	rm -rf $$(BUILD)/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

.PHONY: all synth floorplan place check route gds views ci
all: $(PARTITIONS)
synth: $(addsuffix -synth,$(PARTITIONS))
floorplan: $(addsuffix -floorplan,$(PARTITIONS))
place: $(addsuffix -place,$(PARTITIONS))
check: $(addsuffix -check,$(PARTITIONS))
route: $(addsuffix -route,$(PARTITIONS))
gds: $(addsuffix -gds,$(PARTITIONS))
views: $(addsuffix -views,$(PARTITIONS))

# Continuous integration: the stripe through global placement with its
# chains stitched, that netlist proven equal to the RTL, and the floorplan
# and scan check on the legal placement that follows. The keep-outs hold
# only once the cells stand in rows.
CI_LEVEL := vrt_stripe
ci: $(BUILD)/$(CI_LEVEL)/equiv/passed
	$(MAKE) $(CI_LEVEL)-check

.PRECIOUS: $(BUILD)/%/1_synth.v $(BUILD)/%/.synth.sum $(BUILD)/%/reports/placed_timing.rpt $(BUILD)/%/.report.sum \
  $(foreach stage,$(PNR_STAGES),$(BUILD)/%/$($(stage)_DB).odb $(BUILD)/%/.$(stage).sum) \
  $(BUILD)/%/$(final_DB).gds $(BUILD)/%/.gds.sum

# Sign-off of every level from its layout: the partitions first, side by
# side, since the top takes each partition's power and verdict from its own
# run, then the tops of revision A, then those of revision B, then the
# project's own checks (scripts/signoff_groups.sh). Only SIGNOFF PASS at
# every level and a pass of every own check make it pass.
# SIGNOFF_ARGS=--release applies the release bars.
SIGNOFF_FIRST += vrt_stripe vrt_proj
SIGNOFF_THEN += shuksan_vrt
LAYOUTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(final_DB).gds) \
  $(foreach level,$(PARTITIONS),$(VIEWS)/$(level).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(level)_$(corner).lib))
SIGNOFF_LAYOUTS += $(LAYOUTS)
.PHONY: layouts
layouts: $(LAYOUTS)

# each grade's levels, views and own checks, made in its own folder
ifeq ($(GRADE),)
SIGNOFF_FIRST += $(foreach grade,$(GRADES),vrt_stripe_$(grade) vrt_proj_$(grade))
SIGNOFF_THEN += $(foreach grade,$(GRADES),shuksan_vrt_$(grade))
SIGNOFF_LAYOUTS += $(addprefix layouts-,$(GRADES))
SIGNOFF_OWN_CHECKS += $(addprefix owncheck-,$(GRADES))
.PHONY: $(addprefix layouts-,$(GRADES)) $(addprefix owncheck-,$(GRADES))
$(addprefix layouts-,$(GRADES)): layouts-%: $(BUILD)/shuksan_vrt/$(floorplan_DB).odb
	$(MAKE) --no-print-directory GRADE=$* BUILD=$(BUILD)/$* BASE_BUILD=$(BUILD) layouts
$(addprefix owncheck-,$(GRADES)): owncheck-%:
	$(MAKE) --no-print-directory GRADE=$* BUILD=$(BUILD)/$* owncheck

# a grade's hand-off views go to $(BUILD)/handoff/GRADE/base
.PHONY: $(addprefix handoff-,$(GRADES))
handoff: $(addprefix handoff-,$(GRADES))
$(addprefix handoff-,$(GRADES)): handoff-%:
	$(MAKE) --no-print-directory GRADE=$* BUILD=$(BUILD)/$* HANDOFF=$(BUILD)/handoff/$* handoff-base
endif
SIGNOFF_OWN_CHECKS += owncheck fourstate
SIGNOFF_JOBS ?= 7
SIGNOFF_ARGS ?=
# Partitions run six at once and tops two at once: three tops at once,
# with nothing beside them, took more than the build machine's 47 GB, and
# the kernel killed one (run 505).
SIGNOFF_PARTITIONS_AT_ONCE ?= 6
SIGNOFF_TOPS_AT_ONCE ?= 2
.PHONY: signoff
signoff: $$(SIGNOFF_LAYOUTS)
	@status=0; \
	scripts/signoff_groups.sh $(BUILD) $(SIGNOFF_JOBS) '$(SIGNOFF_ARGS)' '$(SIGNOFF_PARTITIONS_AT_ONCE):$(SIGNOFF_FIRST)' \
	  '$(SIGNOFF_TOPS_AT_ONCE):$(SIGNOFF_THEN)' '$(SIGNOFF_TOPS_AT_ONCE):$(SIGNOFF_LAST)' || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# The release's sign-off split into one call for each revision, for a
# session that cannot hold all seventeen configurations. Each call signs off
# the partitions that its tops read (revision B's tops read revision A's
# stripes, revision C's read revision B's front end), its own tops and its
# own checks, and builds every layout first as make signoff does.
SIGNOFF_CALLS := revision_a revision_b revision_c
SIGNOFF_FIRST_revision_a = $(filter-out %_b %_c,$(SIGNOFF_FIRST))
SIGNOFF_TOPS_revision_a = $(filter-out %_b %_c,$(SIGNOFF_THEN) $(SIGNOFF_LAST))
SIGNOFF_OWN_revision_a = $(filter-out revision_b-% revision_c-%,$(SIGNOFF_OWN_CHECKS))
SIGNOFF_FIRST_revision_b = $(filter vrt_stripe vrt_stripe_% %_b,$(filter-out %_c,$(SIGNOFF_FIRST)))
SIGNOFF_TOPS_revision_b = $(filter %_b,$(SIGNOFF_THEN) $(SIGNOFF_LAST))
SIGNOFF_OWN_revision_b = $(filter revision_b-%,$(SIGNOFF_OWN_CHECKS))
SIGNOFF_FIRST_revision_c = $(filter %_b %_c,$(SIGNOFF_FIRST))
SIGNOFF_TOPS_revision_c = $(filter %_c,$(SIGNOFF_THEN) $(SIGNOFF_LAST))
SIGNOFF_OWN_revision_c = $(filter revision_c-%,$(SIGNOFF_OWN_CHECKS))
.PHONY: $(addprefix signoff-,$(SIGNOFF_CALLS))
$(addprefix signoff-,$(SIGNOFF_CALLS)): signoff-%: $$(SIGNOFF_LAYOUTS)
	@echo "sign-off call $*: $(SIGNOFF_FIRST_$*), then $(SIGNOFF_TOPS_$*); own checks $(SIGNOFF_OWN_$*)"; \
	status=0; \
	scripts/signoff_groups.sh $(BUILD) $(SIGNOFF_JOBS) '$(SIGNOFF_ARGS)' '$(SIGNOFF_PARTITIONS_AT_ONCE):$(SIGNOFF_FIRST_$*)' \
	  '$(SIGNOFF_TOPS_AT_ONCE):$(SIGNOFF_TOPS_$*)' || status=1; \
	for check in $(SIGNOFF_OWN_$*); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# no control output unknown after reset, in a four-state simulation of the RTL
.PHONY: fourstate
fourstate:
	SIM_RUN='$(SIM_FOURSTATE)' scripts/fourstate.sh $(BUILD)/fourstate

# cycles a field for each content of the throughput cases, on revision C's RTL
.PHONY: throughput-content
throughput-content: revision_c-source
	SIM_BUILD='$(SIM_VERILATE)' THREADS=$(THREADS) scripts/throughput_content.sh $(REVISION_C_SOURCE) $(BUILD)/throughput_content

# Small pictures of every level for the documents (doc/images, committed):
# the placement with its cell density, blocks and regions, from the last
# placement stage whose DEF is kept, and the final signal routing.
PICTURE_DIR ?= doc/images
PICTURE_SIZE ?= 800
.PHONY: pictures
pictures:
	@mkdir -p $(BUILD)/pictures $(PICTURE_DIR)
	@for level in $(LEVELS); do \
	  for placed in $(detail_place_DB) $(repair_DB) $(scan_stitch_DB); do \
	    [ -f $(BUILD)/$$level/$$placed.def ] && break; \
	  done; \
	  PLACED_DEF=$(BUILD)/$$level/$$placed.def ROUTED_DEF=$(BUILD)/$$level/$(final_DB).def \
	  PLACED_IMAGE=$(PICTURE_DIR)/$${level}_placed.png ROUTED_IMAGE=$(PICTURE_DIR)/$${level}_routed.png \
	  SIZE=$(PICTURE_SIZE) MACROS='$(sort $(foreach level,$(LEVELS),$($(level)_MACROS)))' \
	  VIEW_LEFS="$$(ls $(BUILD)/shuksan_vrt/routed_views/*.lef 2>/dev/null | tr '\n' ' ')" \
	  $(PYTHON_EXE) flow/scripts/picture.py > $(BUILD)/pictures/$$level.log 2>&1 \
	    || { tail -5 $(BUILD)/pictures/$$level.log; exit 1; }; \
	  grep ^wrote $(BUILD)/pictures/$$level.log; \
	done

# each level's placement with its spare islands marked (doc/images/spares,
# committed)
.PHONY: spare-pictures
spare-pictures:
	@mkdir -p $(BUILD)/pictures $(PICTURE_DIR)/spares
	@for level in $(LEVELS); do \
	  PLACED_DEF=$(BUILD)/$$level/$(final_DB).def ROUTED_DEF=$(BUILD)/$$level/$(final_DB).def \
	  PLACED_IMAGE=$(PICTURE_DIR)/spares/$${level}$(if $(GRADE),_$(GRADE)).png ROUTED_IMAGE=$(BUILD)/pictures/$${level}_routed.png \
	  SIZE=$(PICTURE_SIZE) MACROS='$(sort $(foreach level,$(LEVELS),$($(level)_MACROS)))' MARK_PREFIX=spare_ \
	  MARK_LABEL='spare islands' VIEW_LEFS="$$(ls $(BUILD)/shuksan_vrt/routed_views/*.lef 2>/dev/null | tr '\n' ' ')" \
	  $(PYTHON_EXE) flow/scripts/picture.py > $(BUILD)/pictures/spares_$$level.log 2>&1 \
	    || { tail -5 $(BUILD)/pictures/spares_$$level.log; exit 1; }; \
	  grep ^wrote $(BUILD)/pictures/spares_$$level.log; \
	done
