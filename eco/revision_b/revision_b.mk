# Revision B, the vector floor: the patches beside this file applied to a
# copy of the RTL, model and bench, and the front end of each grade changed
# by an ECO on its routed database. The frozen design is left as it is. As
# in the rest of the flow, a step runs again only when the checksum of its
# inputs changes.
REVISION_B := $(BUILD)/revision_b
REVISION_B_SOURCE := $(BASE_BUILD)/revision_b/source
REVISION_B_PATCHES ?= eco/revision_b/rtl.patch eco/revision_b/model.patch eco/revision_b/bench.patch
REVISION_B_COPIED := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh))
REVISION_B_FRONT := $(REVISION_B)/vrt_proj
REVISION_B_START := $(BUILD)/vrt_proj
revision_b_rtl = $(patsubst rtl/%,$(REVISION_B_SOURCE)/rtl/%,$(1))

# checksum of a step's inputs, the same in every grade
define revision_b_checksum
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# the patched copy, shared by the grades
$(REVISION_B_SOURCE)/.patch.sum: $(REVISION_B_PATCHES) $(REVISION_B_COPIED) FORCE
	$(call revision_b_checksum,)

$(REVISION_B_SOURCE)/.patched: $(REVISION_B_SOURCE)/.patch.sum
	rm -rf $(addprefix $(@D)/,rtl model tb)
	cp -r rtl model tb $(@D)/
	for patch in $(REVISION_B_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(@D) < $$patch || exit 1; \
	done
	touch $@

.PHONY: revision_b-source
revision_b-source: $(REVISION_B_SOURCE)/.patched

# the patched front end, synthesized as revision A's
REVISION_B_RTL := $(call revision_b_rtl,$(vrt_proj_RTL))
$(REVISION_B_RTL): $(REVISION_B_SOURCE)/.patched
	@test -f $@

$(REVISION_B_FRONT)/.synth.sum: $(REVISION_B_RTL) $(SYNTH_SCRIPT) tools/tools.mk flow/vrt_proj/config.mk \
  constraints/vrt_proj_func.sdc FORCE
	$(call checksum,'$(SYNTH_VERSION)')

$(REVISION_B_FRONT)/1_synth.v: $(REVISION_B_FRONT)/.synth.sum
	@mkdir -p $(@D)/reports
	LEVEL=vrt_proj TOP=vrt_proj RTL_FILES='$(REVISION_B_RTL)' BLACKBOXES= RESETS='$(vrt_proj_RESETS)' \
	MACROS= SDC=constraints/vrt_proj_func.sdc BUILD_DIR=$(@D) \
	$(SYNTH_RUN) > $(@D)/1_synth.log 2>&1 || { tail -30 $(@D)/1_synth.log; exit 1; }
	@cat $(@D)/reports/synth_vt.rpt

# The logic patch: registers whose next state changed, the cells that make
# it, and the gates that then feed nothing.
REVISION_B_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
$(REVISION_B_FRONT)/.patch.sum: eco/revision_b/patch.py $(REVISION_B_FRONT)/1_synth.v $(REVISION_B_START)/$(final_DB).v FORCE
	$(call checksum,)

$(REVISION_B_FRONT)/patch.txt: $(REVISION_B_FRONT)/.patch.sum
	$(PYTHON_EXE) eco/revision_b/patch.py --routed $(REVISION_B_START)/$(final_DB).v --new $(REVISION_B_FRONT)/1_synth.v \
	  --lib $(REVISION_B_LIBS) --hold scan_en test_mode --prefix floor_eco_ --leave-out spare_ --out $@ > $(@D)/patch.log \
	  || { tail -5 $(@D)/patch.log; exit 1; }
	@cat $(@D)/patch.log

# The tops' wires over the front end, which the change's new wires must
# keep clear of: those of the base's top, and of the late change's in the
# grade that has one.
REVISION_B_TOP_DEFS := $(BUILD)/shuksan_vrt/$(final_DB).def $(if $(GRADE),,$(ECO_DIR)/$(final_DB).def)
$(REVISION_B_TOP_DEFS): %.def: %.odb
	@test -f $@

$(REVISION_B_FRONT)/.top_wires.sum: eco/revision_b/top_wires.py $(REVISION_B_TOP_DEFS) $(SHUKSAN_VIEW_DIR)/vrt_proj.lef FORCE
	$(call checksum,)

$(REVISION_B_FRONT)/top_wires.txt: $(REVISION_B_FRONT)/.top_wires.sum
	$(PYTHON_EXE) eco/revision_b/top_wires.py --def $(REVISION_B_TOP_DEFS) --instance u_proj \
	  --block $(SHUKSAN_VIEW_DIR)/vrt_proj.lef --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $@

# layout steps of the change: target, script, database before
REVISION_B_RUN = LEVEL=vrt_proj TOP=vrt_proj MACROS= BUILD_DIR=$(REVISION_B_FRONT) FLOW_DIR=flow/vrt_proj
REVISION_B_SCRIPTS := flow/scripts/platform.tcl flow/vrt_proj/settings.tcl constraints/vrt_proj_func.sdc $(PNR_HOOKS)
define revision_b_step
$(basename $(1)).sum: $(2) $(3) $(4) $(REVISION_B_SCRIPTS) FORCE
	$$(call checksum,'$$(PNR_VERSION)')

$(1): $(basename $(1)).sum
	@mkdir -p $$(@D)/reports $$(@D)/images
	$(REVISION_B_RUN) IN_DB=$(3) OUT_DB=$$@ STAGE=$$(basename $$(@F)) PATCH=$(REVISION_B_FRONT)/patch.txt \
	START_SPEF=$(REVISION_B_START)/$(final_DB).spef TOP_WIRES=$(REVISION_B_FRONT)/top_wires.txt \
	$$(PNR_RUN) $$(PNR_LOG) $$(basename $$@).log $(2) > /dev/null || { tail -40 $$(basename $$@).log; exit 1; }
	LEVEL=vrt_proj DEF=$$(basename $$@).def IMAGE=$$(@D)/images/$$(basename $$(@F)).png MACROS= VIEW_LEFS= \
	$$(IMAGE_RUN) flow/scripts/image.tcl > $$(@D)/images/$$(basename $$(@F)).log 2>&1 \
	  || { tail -20 $$(@D)/images/$$(basename $$(@F)).log; exit 1; }
endef
$(eval $(call revision_b_step,$(REVISION_B_FRONT)/7_1_eco_edit.odb,eco/revision_b/edit.tcl,$(REVISION_B_START)/$(final_DB).odb,$(REVISION_B_FRONT)/patch.txt $(REVISION_B_START)/$(final_DB).spef $(REVISION_B_FRONT)/top_wires.txt))
$(eval $(call revision_b_step,$(REVISION_B_FRONT)/7_2_eco_route.odb,eco/revision_b/route.tcl,$(REVISION_B_FRONT)/7_1_eco_edit.odb))
$(eval $(call revision_b_step,$(REVISION_B_FRONT)/7_3_eco_fill.odb,flow/scripts/fill.tcl,$(REVISION_B_FRONT)/7_2_eco_route.odb))
$(eval $(call revision_b_step,$(REVISION_B_FRONT)/$(final_DB).odb,flow/scripts/final.tcl,$(REVISION_B_FRONT)/7_3_eco_fill.odb))

$(REVISION_B_FRONT)/.gds.sum: flow/scripts/gds.py $(REVISION_B_FRONT)/$(final_DB).odb FORCE
	$(call checksum,)

$(REVISION_B_FRONT)/$(final_DB).gds: $(REVISION_B_FRONT)/.gds.sum
	PLATFORM_DIR=$(PLATFORM_DIR) TOP=vrt_proj MACROS= DEF=$(@D)/$(final_DB).def GDS=$@ \
	$(PYTHON_EXE) flow/scripts/gds.py > $(@D)/$(final_DB)_gds.log 2>&1 || { tail -20 $(@D)/$(final_DB)_gds.log; exit 1; }

# the front end's views for the top, each corner in a session of its own
REVISION_B_VIEWS := $(REVISION_B)/views
# The layers on which the abstract takes the wires' own shapes: the tops
# run over the front end on M2 to M5. With M3 bloated, the grade's tops
# failed sign-off's routing check at one top wire that the merged block
# of a new M3 wire reached (0.022 um apart), while the wires' own shapes
# keep at least 0.05 um from it.
REVISION_B_EXACT_LAYERS := M2 M3 M4 M5
$(REVISION_B_VIEWS)/.lef.sum: eco/revision_b/abstract.tcl eco/revision_b/merge_abstract.py $(REVISION_B_FRONT)/$(final_DB).odb FORCE
	$(call checksum,'$(PNR_VERSION)' 'exact $(REVISION_B_EXACT_LAYERS)')

$(REVISION_B_VIEWS)/vrt_proj.lef: $(REVISION_B_VIEWS)/.lef.sum
	LEVEL=vrt_proj TOP=vrt_proj MACROS= BUILD_DIR=$(REVISION_B_FRONT) STAGE=abstract \
	IN_DB=$(REVISION_B_FRONT)/$(final_DB).odb OUT=$@ \
	$(PNR_RUN) $(PNR_LOG) $(@D)/vrt_proj_lef.log eco/revision_b/abstract.tcl > /dev/null \
	  || { tail -20 $(@D)/vrt_proj_lef.log; exit 1; }
	$(PYTHON_EXE) eco/revision_b/merge_abstract.py $(basename $@).bloated.lef $(basename $@).exact.lef $@ $(REVISION_B_EXACT_LAYERS)

define revision_b_view
$$(REVISION_B_VIEWS)/.$(1).sum: flow/scripts/timing_view.tcl constraints/vrt_proj_func.sdc $$(REVISION_B_FRONT)/$$(final_DB).odb FORCE
	$$(call checksum,'$$(PNR_VERSION)')

$$(REVISION_B_VIEWS)/vrt_proj_$(1).lib: $$(REVISION_B_VIEWS)/.$(1).sum
	LEVEL=vrt_proj TOP=vrt_proj MACROS= BUILD_DIR=$$(REVISION_B_FRONT) STAGE=view_$(1) CORNER=$(1) \
	IN_DB=$$(REVISION_B_FRONT)/$$(final_DB).odb OUT=$$@ \
	$$(PNR_RUN) $$(PNR_LOG) $$(@D)/vrt_proj_$(1).log flow/scripts/timing_view.tcl > /dev/null \
	  || { tail -20 $$(@D)/vrt_proj_$(1).log; exit 1; }
endef
$(foreach corner,ss ff tt,$(eval $(call revision_b_view,$(corner))))

REVISION_B_FRONT_VIEWS := $(REVISION_B_VIEWS)/vrt_proj.lef $(foreach corner,ss ff tt,$(REVISION_B_VIEWS)/vrt_proj_$(corner).lib)
.PHONY: vrt_proj_b vrt_proj_b-gds vrt_proj_b-views vrt_proj_b-clean
vrt_proj_b: $(REVISION_B_FRONT)/$(final_DB).odb
vrt_proj_b-gds: $(REVISION_B_FRONT)/$(final_DB).gds
vrt_proj_b-views: $(REVISION_B_FRONT_VIEWS)
vrt_proj_b-clean:
	rm -rf $(REVISION_B)

# Revision B's tops: the routed tops of revision A, timed with revision B's
# front end views and merged with its GDS. The stripes are revision A's.
REVISION_B_TOP_VIEWS := $(REVISION_B)/shuksan_vrt/routed_views
$(REVISION_B_TOP_VIEWS)/vrt_proj.lef: flow/shuksan_vrt/clear_pins.py $(REVISION_B_VIEWS)/vrt_proj.lef
	@mkdir -p $(@D)
	IN=$(REVISION_B_VIEWS)/vrt_proj.lef OUT=$@ $(PYTHON_EXE) flow/shuksan_vrt/clear_pins.py
$(REVISION_B_TOP_VIEWS)/vrt_proj_%.lib: $(REVISION_B_VIEWS)/vrt_proj_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(REVISION_B_TOP_VIEWS)/vrt_stripe%: $(SHUKSAN_VIEW_DIR)/vrt_stripe%
	@mkdir -p $(@D)
	cp $< $@
REVISION_B_TOP_VIEW_FILES := $(foreach partition,vrt_stripe vrt_proj,$(REVISION_B_TOP_VIEWS)/$(partition).lef \
  $(foreach corner,ss ff,$(REVISION_B_TOP_VIEWS)/$(partition)_$(corner).lib))
REVISION_B_PARTITION_LEFS := $(foreach partition,vrt_stripe vrt_proj,$(REVISION_B_TOP_VIEWS)/$(partition).lef)
REVISION_B_PARTITION_GDS := $(BUILD)/vrt_stripe/$(final_DB).gds $(REVISION_B_FRONT)/$(final_DB).gds

# The front end keeps revision A's outline and pins, so each top's database
# is used as it stands. The obstructions follow the wires inside, and the
# top's sign-off reads revision B's.
$(REVISION_B)/pins.txt: eco/revision_b/same_pins.py $(SHUKSAN_VIEW_DIR)/vrt_proj.lef $(REVISION_B_TOP_VIEWS)/vrt_proj.lef
	$(PYTHON_EXE) eco/revision_b/same_pins.py $(SHUKSAN_VIEW_DIR)/vrt_proj.lef $(REVISION_B_TOP_VIEWS)/vrt_proj.lef > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

# The start of each top's frozen check is revision A's routed top. Its
# DEF is byte-identical to revision B's top, since no top cell changes,
# and sign-off stops on a start that is the final layout itself. It reads
# the start as a database, written from that DEF by the open tool, whose
# schema sign-off reads (the router's databases carry a newer one).
REVISION_B_START_LEFS := $(foreach partition,vrt_stripe vrt_proj,$(SHUKSAN_VIEW_DIR)/$(partition).lef)
REVISION_B_START_DB_RUN := openroad -no_init -no_splash -exit
REVISION_B_START_DB_VERSION := $(shell openroad -version 2>/dev/null)

# a top: folder, script, start folder, constraints
define revision_b_top
$(1)/.final.sum: $(2) $(3)/$(final_DB).odb $(REVISION_B)/pins.txt $(REVISION_B_TOP_VIEW_FILES) \
  flow/scripts/platform.tcl flow/shuksan_vrt/settings.tcl flow/shuksan_vrt/views.tcl $(PNR_HOOKS) $(4) FORCE
	$$(call checksum,'$$(PNR_VERSION)')

$(1)/$(final_DB).odb: $(1)/.final.sum
	@mkdir -p $$(@D)/reports $$(@D)/images
	LEVEL=shuksan_vrt TOP=shuksan_vrt MACROS= BUILD_DIR=$$(@D) FLOW_DIR=flow/shuksan_vrt \
	SHUKSAN_VIEW_DIR=$(REVISION_B_TOP_VIEWS) IN_DB=$(3)/$(final_DB).odb OUT_DB=$$@ STAGE=$(final_DB) \
	$(if $(4),ECO_SDC=$(firstword $(4))) \
	$$(PNR_RUN) $$(PNR_LOG) $$(@D)/$(final_DB).log $(2) > /dev/null || { tail -40 $$(@D)/$(final_DB).log; exit 1; }

$(1)/.gds.sum: flow/shuksan_vrt/gds.py $(1)/$(final_DB).odb $(REVISION_B_PARTITION_GDS) $(REVISION_B_PARTITION_LEFS) FORCE
	$$(call checksum,)

$(1)/$(final_DB).gds: $(1)/.gds.sum
	PLATFORM_DIR=$(PLATFORM_DIR) TOP=shuksan_vrt DEF=$$(@D)/$(final_DB).def GDS=$$@ \
	PARTITION_LEFS='$(REVISION_B_PARTITION_LEFS)' PARTITION_GDS='$(REVISION_B_PARTITION_GDS)' \
	$(PYTHON_EXE) flow/shuksan_vrt/gds.py > $$(@D)/$(final_DB)_gds.log 2>&1 || { tail -20 $$(@D)/$(final_DB)_gds.log; exit 1; }

$(1)/.frozen_start.sum: eco/revision_b/frozen_start.tcl $(3)/$(final_DB).def $(REVISION_B_START_LEFS) FORCE
	$$(call revision_b_checksum,'$$(REVISION_B_START_DB_VERSION)')

$(1)/frozen_start.odb: $(1)/.frozen_start.sum
	PLATFORM_DIR=$(PLATFORM_DIR) START_DEF=$(3)/$(final_DB).def VIEW_LEFS='$(REVISION_B_START_LEFS)' OUT_DB=$$@ \
	$(REVISION_B_START_DB_RUN) eco/revision_b/frozen_start.tcl > $(1)/frozen_start.log 2>&1 || { tail -20 $(1)/frozen_start.log; exit 1; }
endef
$(eval $(call revision_b_top,$(REVISION_B)/shuksan_vrt,flow/scripts/final.tcl,$(BUILD)/shuksan_vrt,))
REVISION_B_TOPS := $(REVISION_B)/shuksan_vrt
ifeq ($(GRADE),)
$(ECO_SDC_DIR)/shuksan_vrt_func.sdc: $(ECO_SDC_DIR)/.patched
	@test -f $@
$(eval $(call revision_b_top,$(REVISION_B)/shuksan_vrt_eco,eco/final.tcl,$(ECO_DIR),$(ECO_SDC_DIR)/shuksan_vrt_func.sdc $(ECO_SDC_DIR)/.patched))
REVISION_B_TOPS += $(REVISION_B)/shuksan_vrt_eco
endif

.PHONY: revision_b revision_b-layouts
revision_b: $(foreach top,$(REVISION_B_TOPS),$(top)/$(final_DB).odb)
revision_b-layouts: $(REVISION_B_FRONT_VIEWS) $(REVISION_B_FRONT)/$(final_DB).gds $(foreach top,$(REVISION_B_TOPS),$(top)/$(final_DB).gds $(top)/frozen_start.odb)

.PRECIOUS: $(REVISION_B_FRONT)/%.odb $(REVISION_B_FRONT)/%.sum $(REVISION_B_FRONT)/patch.txt $(REVISION_B_FRONT)/1_synth.v

# Revision B's own checks: the budget of the change, a pattern through
# every chain, flat timing in both modes with skew, the SLVT share and the
# drop of the levels added, and the four-state check of the patched RTL.
REVISION_B_CHECK := $(REVISION_B)/owncheck
REVISION_B_CELL_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
REVISION_B_BUDGET_LEFS := $(REVISION_B_CELL_LEFS) \
  $(foreach macro,$(sort $(vrt_stripe_MACROS)),$(PLATFORM_DIR)/lef/$(macro).lef) $(REVISION_B_PARTITION_LEFS)
REVISION_B_RUN_SUFFIX := $(if $(GRADE),_$(GRADE))_b

.PHONY: revision_b-spares revision_b-budget revision_b-scan-shift revision_b-flat-timing revision_b-equiv revision_b-targets revision_b-fourstate revision_b-owncheck
revision_b-budget:
	@mkdir -p $(REVISION_B_CHECK)
	@status=0; \
	$(PYTHON_EXE) scripts/eco_budget.py --start $(REVISION_B_START)/$(final_DB).def --final $(REVISION_B_FRONT)/$(final_DB).def \
	  --lef $(REVISION_B_CELL_LEFS) --name vrt_proj --limit-percent 5 --new-flops > $(REVISION_B_CHECK)/budget_vrt_proj.log 2>&1 || status=1; \
	cat $(REVISION_B_CHECK)/budget_vrt_proj.log; \
	for top in $(notdir $(REVISION_B_TOPS)); do \
	  start=$(BUILD)/$$top; [ $$top = shuksan_vrt_eco ] && start=$(ECO_DIR); \
	  $(PYTHON_EXE) scripts/eco_budget.py --start $$start/$(final_DB).def --final $(REVISION_B)/$$top/$(final_DB).def \
	    --lef $(REVISION_B_BUDGET_LEFS) --limit 200 --partition-percent 0 \
	    --partition vrt_stripe=$(BUILD)/vrt_stripe/$(final_DB).def,$(BUILD)/vrt_stripe/$(final_DB).def \
	    > $(REVISION_B_CHECK)/budget_$$top.log 2>&1 || status=1; \
	  sed "s/^/$$top: /" $(REVISION_B_CHECK)/budget_$$top.log; \
	done; \
	exit $$status

revision_b-scan-shift:
	@mkdir -p $(REVISION_B_CHECK)
	@status=0; \
	SCAN_SIM='$(SIM_VERILATE)' THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PYTHON_EXE) scripts/scan_shift.py vrt_proj --build $(REVISION_B) --out $(REVISION_B_CHECK)/scan_shift/vrt_proj \
	  > $(REVISION_B_CHECK)/scan_shift_vrt_proj.log 2>&1 || status=1; \
	grep -v -E '^chain .* at [0-9]+$$|cell models' $(REVISION_B_CHECK)/scan_shift_vrt_proj.log; \
	SCAN_SIM='$(SIM_VERILATE)' THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PYTHON_EXE) scripts/scan_shift.py shuksan_vrt --build $(BUILD) --out $(REVISION_B_CHECK)/scan_shift/shuksan_vrt \
	  --netlist vrt_proj=$(REVISION_B_FRONT)/$(final_DB).v --chains vrt_proj=$(REVISION_B_FRONT)/reports/scan_chains.txt \
	  --netlist shuksan_vrt=$(REVISION_B)/shuksan_vrt/$(final_DB).v \
	  > $(REVISION_B_CHECK)/scan_shift_shuksan_vrt.log 2>&1 || status=1; \
	grep -v -E '^chain .* at [0-9]+$$|cell models' $(REVISION_B_CHECK)/scan_shift_shuksan_vrt.log; \
	exit $$status

# each top with its partitions, revision B's front end in place of A's
revision_b-flat-timing:
	@mkdir -p $(REVISION_B_CHECK)/flat_timing
	@status=0; \
	for top in $(notdir $(REVISION_B_TOPS)); do \
	  sdc=constraints; [ $$top = shuksan_vrt_eco ] && sdc=$(ECO_SDC_DIR); \
	  for mode in func shift; do \
	    mkdir -p $(REVISION_B_CHECK)/flat_timing/$$top; \
	    MODE=$$mode BUILD=$(BUILD) OUT_DIR=$(REVISION_B_CHECK)/flat_timing/$$top FLAT_SDC_DIR=$$sdc \
	    FLAT_NETLIST_shuksan_vrt=$(REVISION_B)/$$top/$(final_DB).v FLAT_SPEF_shuksan_vrt=$(REVISION_B)/$$top/$(final_DB).spef \
	    FLAT_NETLIST_vrt_proj=$(REVISION_B_FRONT)/$(final_DB).v FLAT_SPEF_vrt_proj=$(REVISION_B_FRONT)/$(final_DB).spef \
	    $(PNR_RUN) $(PNR_LOG) $(REVISION_B_CHECK)/flat_timing/$$top/$$mode.log scripts/flat_timing.tcl > /dev/null 2>&1 || status=1; \
	    grep -E '^flat timing' $(REVISION_B_CHECK)/flat_timing/$$top/$$mode.log | sed "s/^/$$top: /" \
	      || { echo "$$top flat timing $$mode: no result: FAIL"; status=1; }; \
	  done; \
	done; \
	exit $$status

# the routed front end against the patched RTL, with the patched RTL's
# synthesis as hints and scan_en held at 0, as a level's after its stitch
$(REVISION_B_FRONT)/equiv/passed: $(REVISION_B_FRONT)/$(final_DB).v $(REVISION_B_FRONT)/1_synth.v $(REVISION_B_RTL) $(EQUIV_JOB)
	$(call equiv_run,$(@D),vrt_proj,$(REVISION_B_RTL),$(REVISION_B_FRONT)/$(final_DB).v,$(REVISION_B_FRONT)/stages,,)
	touch $@
revision_b-equiv: $(REVISION_B_FRONT)/equiv/passed
revision_b-targets:
	@mkdir -p $(REVISION_B_CHECK)
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/targets.py --build $(BUILD) $(if $(GRADE),--grade $(GRADE)) \
	  --def vrt_proj=$(REVISION_B_FRONT)/$(final_DB).def --def shuksan_vrt=$(REVISION_B)/shuksan_vrt/$(final_DB).def \
	  --report vrt_proj=build/signoff/vrt_proj$(REVISION_B_RUN_SUFFIX)/report.json \
	  --report shuksan_vrt=build/signoff/shuksan_vrt$(REVISION_B_RUN_SUFFIX)/report.json \
	  | tee $(REVISION_B_CHECK)/targets.log; \
	exit $${PIPESTATUS[0]}

revision_b-fourstate: $(REVISION_B_SOURCE)/.patched
	SIM_RUN='$(SIM_FOURSTATE)' scripts/fourstate.sh $(REVISION_B_CHECK)/fourstate $(REVISION_B_SOURCE)/rtl

# the ECO leaves every spare of the front end in place, and its floorplan
revision_b-spares:
	@mkdir -p $(OWNCHECK)
	@status=0; \
	$(call spare_check,$(REVISION_B_FRONT)/$(final_DB).def,vrt_proj$(if $(GRADE),_$(GRADE))_b,) \
	$(call floorplan_compare,$(REVISION_B_FRONT)/$(final_DB).def,vrt_proj$(if $(GRADE),_$(GRADE))_b) \
	exit $$status

revision_b-owncheck:
	@status=0; \
	for check in revision_b-budget revision_b-scan-shift revision_b-flat-timing revision_b-equiv revision_b-targets revision_b-fourstate revision_b-spares; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# revision B's share of make signoff, in both grades
ifeq ($(GRADE),)
SIGNOFF_FIRST += vrt_proj_b $(foreach grade,$(GRADES),vrt_proj_$(grade)_b)
SIGNOFF_LAST += shuksan_vrt_b shuksan_vrt_eco_b $(foreach grade,$(GRADES),shuksan_vrt_$(grade)_b)
SIGNOFF_LAYOUTS += revision_b-layouts $(addprefix revision_b-layouts-,$(GRADES))
SIGNOFF_OWN_CHECKS += revision_b-owncheck $(addprefix revision_b-owncheck-,$(GRADES))
.PHONY: $(addprefix revision_b-layouts-,$(GRADES)) $(addprefix revision_b-owncheck-,$(GRADES))
$(addprefix revision_b-layouts-,$(GRADES)): revision_b-layouts-%: $(addprefix layouts-,$(GRADES)) $(REVISION_B_SOURCE)/.patched
	$(MAKE) --no-print-directory GRADE=$* BUILD=$(BUILD)/$* BASE_BUILD=$(BUILD) revision_b-layouts
$(addprefix revision_b-owncheck-,$(GRADES)): revision_b-owncheck-%:
	$(MAKE) --no-print-directory GRADE=$* BUILD=$(BUILD)/$* BASE_BUILD=$(BUILD) revision_b-owncheck
endif

# The front end's placement with the ECO's added, resized and moved cells
# marked against the layout it started from (doc/images/revision_b, committed)
.PHONY: revision_b-pictures
revision_b-pictures: $(REVISION_B_FRONT)/$(final_DB).def $(REVISION_B_START)/$(final_DB).def
	@mkdir -p $(REVISION_B)/pictures $(PICTURE_DIR)/revision_b
	PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DEF=$(REVISION_B_FRONT)/$(final_DB).def ROUTED_DEF=$(REVISION_B_FRONT)/$(final_DB).def \
	MARK_START_DEF=$(REVISION_B_START)/$(final_DB).def SIZE=$(PICTURE_SIZE) \
	PLACED_IMAGE=$(PICTURE_DIR)/revision_b/vrt_proj$(if $(GRADE),_$(GRADE))_eco.png ROUTED_IMAGE=$(REVISION_B)/pictures/vrt_proj_routed.png \
	$(PYTHON_EXE) flow/scripts/picture.py > $(REVISION_B)/pictures/vrt_proj.log 2>&1 || { tail -5 $(REVISION_B)/pictures/vrt_proj.log; exit 1; }
	@grep "^marked\|^wrote" $(REVISION_B)/pictures/vrt_proj.log

# Trials at the front end's placed utilization within the ECO's budget,
# each on the edit stage's database and judged at global route, and the
# lowest figure that the budget allows. They leave the ECO as it is.
REVISION_B_TRIALS := $(REVISION_B)/area_trials
.PHONY: revision_b-area-trials
revision_b-area-trials: $(REVISION_B_FRONT)/7_1_eco_edit.odb
	@mkdir -p $(REVISION_B_TRIALS)
	@for trial in 1 2 3; do \
	  $(REVISION_B_RUN) BUILD_DIR=$(REVISION_B_TRIALS) IN_DB=$< OUT_DB=$(REVISION_B_TRIALS)/trial_$$trial.odb \
	  TRIAL=$$trial START_DEF=$(REVISION_B_START)/$(final_DB).def \
	  $(PNR_RUN) $(PNR_LOG) $(REVISION_B_TRIALS)/trial_$$trial.log eco/revision_b/area_trial.tcl > /dev/null \
	    || { tail -20 $(REVISION_B_TRIALS)/trial_$$trial.log; exit 1; }; \
	  grep -E '^trial|^slew' $(REVISION_B_TRIALS)/trial_$$trial.log; \
	done
	@$(PYTHON_EXE) eco/revision_b/area_bound.py --start $(REVISION_B_START)/$(final_DB).def \
	  --final $(REVISION_B_FRONT)/$(final_DB).def --lef $(REVISION_B_CELL_LEFS)
ifeq ($(GRADE),)
.PHONY: $(addprefix revision_b-area-trials-,$(GRADES))
$(addprefix revision_b-area-trials-,$(GRADES)): revision_b-area-trials-%:
	$(MAKE) --no-print-directory GRADE=$* BUILD=$(BUILD)/$* BASE_BUILD=$(BUILD) revision_b-area-trials
endif

# Revision B's hand-off views: its front end and tops, with the stripes
# handed on from revision A's. Its late change is made on its base, so it
# hands on the base's front end.
HANDOFF_REVISIONS += revision_b/base
HANDOFF_FROM_revision_b/base := base
HANDOFF_BUILT_revision_b/base := $(HANDOFF_TOP) vrt_proj
HANDOFF_TOP_LAYOUT_revision_b/base := $(REVISION_B)/shuksan_vrt
HANDOFF_PARTITION_LAYOUT_revision_b/base := $(REVISION_B)
$(call handoff_revision,revision_b/base)

ifeq ($(GRADE),)
HANDOFF_REVISIONS += revision_b/eco
HANDOFF_FROM_revision_b/eco := revision_b/base
HANDOFF_BUILT_revision_b/eco := $(HANDOFF_TOP)
HANDOFF_TOP_LAYOUT_revision_b/eco := $(REVISION_B)/shuksan_vrt_eco
HANDOFF_SDC_revision_b/eco := $(HANDOFF_ECO_SDC)
$(call handoff_revision,revision_b/eco)

# each grade's into $(BUILD)/handoff/GRADE/revision_b/base, after the grade's
# revision A views, whose stripes it takes
.PHONY: handoff-revision_b $(addprefix handoff-revision_b-,$(GRADES))
handoff: $(addprefix handoff-revision_b-,$(GRADES))
handoff-revision_b: $(foreach revision,revision_b/base revision_b/eco,$(call handoff_stamps,$(revision))) \
  $(foreach revision,revision_b/base revision_b/eco,$(call handoff_files,$(revision))) $(addprefix handoff-revision_b-,$(GRADES))
$(addprefix handoff-revision_b-,$(GRADES)): handoff-revision_b-%: handoff-%
	$(MAKE) --no-print-directory GRADE=$* BUILD=$(BUILD)/$* BASE_BUILD=$(BUILD) HANDOFF=$(BUILD)/handoff/$* handoff-revision_b-base
endif
