# Revision C's tops: the routed tops of release 1.3, timed with revision
# B's front end views and revision C's stripe views and merged with their
# GDS. No top cell changes.
REVISION_C_TOP_VIEWS := $(REVISION_C)/shuksan_vrt/routed_views
$(REVISION_C_TOP_VIEWS)/vrt_stripe.lef: flow/shuksan_vrt/clear_pins.py $(REVISION_C_VIEWS)/vrt_stripe.lef
	@mkdir -p $(@D)
	IN=$(REVISION_C_VIEWS)/vrt_stripe.lef OUT=$@ $(PYTHON_EXE) flow/shuksan_vrt/clear_pins.py
$(REVISION_C_TOP_VIEWS)/vrt_stripe_%.lib: $(REVISION_C_VIEWS)/vrt_stripe_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(REVISION_C_TOP_VIEWS)/vrt_proj%: $(REVISION_B_TOP_VIEWS)/vrt_proj%
	@mkdir -p $(@D)
	cp $< $@
REVISION_C_TOP_VIEW_FILES := $(foreach partition,vrt_stripe vrt_proj,$(REVISION_C_TOP_VIEWS)/$(partition).lef \
  $(foreach corner,ss ff,$(REVISION_C_TOP_VIEWS)/$(partition)_$(corner).lib))
REVISION_C_PARTITION_LEFS := $(foreach partition,vrt_stripe vrt_proj,$(REVISION_C_TOP_VIEWS)/$(partition).lef)
REVISION_C_PARTITION_GDS := $(REVISION_C_STRIPE)/$(final_DB).gds $(REVISION_B_FRONT)/$(final_DB).gds

# The stripe keeps revision A's outline and pins, so each top's database is
# used as it stands.
$(REVISION_C)/pins.txt: eco/revision_b/same_pins.py $(SHUKSAN_VIEW_DIR)/vrt_stripe.lef $(REVISION_C_TOP_VIEWS)/vrt_stripe.lef
	$(PYTHON_EXE) eco/revision_b/same_pins.py $(SHUKSAN_VIEW_DIR)/vrt_stripe.lef $(REVISION_C_TOP_VIEWS)/vrt_stripe.lef > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

# a top: folder, script, start folder, constraints
define revision_c_top
$(1)/.final.sum: $(2) $(3)/$(final_DB).odb $(REVISION_C)/pins.txt $(REVISION_B)/pins.txt $(REVISION_C_TOP_VIEW_FILES) \
  flow/scripts/platform.tcl flow/shuksan_vrt/settings.tcl flow/shuksan_vrt/views.tcl $(PNR_HOOKS) $(4) FORCE
	$$(call checksum,'$$(PNR_VERSION)')

$(1)/$(final_DB).odb: $(1)/.final.sum
	@mkdir -p $$(@D)/reports $$(@D)/images
	LEVEL=shuksan_vrt TOP=shuksan_vrt MACROS= BUILD_DIR=$$(@D) FLOW_DIR=flow/shuksan_vrt \
	SHUKSAN_VIEW_DIR=$(REVISION_C_TOP_VIEWS) IN_DB=$(3)/$(final_DB).odb OUT_DB=$$@ STAGE=$(final_DB) \
	$(if $(4),ECO_SDC=$(firstword $(4))) \
	$$(PNR_RUN) $$(PNR_LOG) $$(@D)/$(final_DB).log $(2) > /dev/null || { tail -40 $$(@D)/$(final_DB).log; exit 1; }

$(1)/.gds.sum: flow/shuksan_vrt/gds.py $(1)/$(final_DB).odb $(REVISION_C_PARTITION_GDS) $(REVISION_C_PARTITION_LEFS) FORCE
	$$(call checksum,)

$(1)/$(final_DB).gds: $(1)/.gds.sum
	PLATFORM_DIR=$(PLATFORM_DIR) TOP=shuksan_vrt DEF=$$(@D)/$(final_DB).def GDS=$$@ \
	PARTITION_LEFS='$(REVISION_C_PARTITION_LEFS)' PARTITION_GDS='$(REVISION_C_PARTITION_GDS)' \
	$(PYTHON_EXE) flow/shuksan_vrt/gds.py > $$(@D)/$(final_DB)_gds.log 2>&1 || { tail -20 $$(@D)/$(final_DB)_gds.log; exit 1; }

$(1)/.frozen_start.sum: eco/revision_b/frozen_start.tcl $(3)/$(final_DB).def $(REVISION_B_START_LEFS) FORCE
	$$(call revision_b_checksum,'$$(REVISION_B_START_DB_VERSION)')

$(1)/frozen_start.odb: $(1)/.frozen_start.sum
	PLATFORM_DIR=$(PLATFORM_DIR) START_DEF=$(3)/$(final_DB).def VIEW_LEFS='$(REVISION_B_START_LEFS)' OUT_DB=$$@ \
	$(REVISION_B_START_DB_RUN) eco/revision_b/frozen_start.tcl > $(1)/frozen_start.log 2>&1 || { tail -20 $(1)/frozen_start.log; exit 1; }
endef
$(eval $(call revision_c_top,$(REVISION_C)/shuksan_vrt,flow/scripts/final.tcl,$(BUILD)/shuksan_vrt,))
REVISION_C_TOPS := $(REVISION_C)/shuksan_vrt
ifeq ($(GRADE),)
$(eval $(call revision_c_top,$(REVISION_C)/shuksan_vrt_eco,eco/final.tcl,$(ECO_DIR),$(ECO_SDC_DIR)/shuksan_vrt_func.sdc $(ECO_SDC_DIR)/.patched))
REVISION_C_TOPS += $(REVISION_C)/shuksan_vrt_eco
endif

.PHONY: revision_c revision_c-layouts
revision_c: $(foreach top,$(REVISION_C_TOPS),$(top)/$(final_DB).odb)
revision_c-layouts: $(REVISION_C_STRIPE_VIEWS) $(REVISION_C_STRIPE)/$(final_DB).gds \
  $(foreach top,$(REVISION_C_TOPS),$(top)/$(final_DB).gds $(top)/frozen_start.odb)

# revision C's layouts in both grades
ifeq ($(GRADE),)
.PHONY: $(addprefix revision_c-layouts-,$(GRADES))
$(addprefix revision_c-layouts-,$(GRADES)): revision_c-layouts-%: $(addprefix revision_b-layouts-,$(GRADES)) $(REVISION_C_SOURCE)/.patched
	$(MAKE) --no-print-directory GRADE=$* BUILD=$(BUILD)/$* BASE_BUILD=$(BUILD) revision_c-layouts
endif

# Revision C's hand-off views: its stripe and tops, with the front end
# handed on from revision B's. Its late change is made on its base, so it
# hands on the base's stripe.
HANDOFF_REVISIONS += revision_c/base
HANDOFF_FROM_revision_c/base := revision_b/base
HANDOFF_BUILT_revision_c/base := $(HANDOFF_TOP) vrt_stripe
HANDOFF_TOP_LAYOUT_revision_c/base := $(REVISION_C)/shuksan_vrt
HANDOFF_PARTITION_LAYOUT_revision_c/base := $(REVISION_C)
$(call handoff_revision,revision_c/base)

ifeq ($(GRADE),)
HANDOFF_REVISIONS += revision_c/eco
HANDOFF_FROM_revision_c/eco := revision_c/base
HANDOFF_BUILT_revision_c/eco := $(HANDOFF_TOP)
HANDOFF_TOP_LAYOUT_revision_c/eco := $(REVISION_C)/shuksan_vrt_eco
HANDOFF_SDC_revision_c/eco := $(HANDOFF_ECO_SDC)
$(call handoff_revision,revision_c/eco)

# each grade's into $(BUILD)/handoff/GRADE/revision_c/base, after the grade's
# revision B views, whose front end it takes
.PHONY: handoff-revision_c $(addprefix handoff-revision_c-,$(GRADES))
handoff: $(addprefix handoff-revision_c-,$(GRADES))
handoff-revision_c: $(foreach revision,revision_c/base revision_c/eco,$(call handoff_stamps,$(revision))) \
  $(foreach revision,revision_c/base revision_c/eco,$(call handoff_files,$(revision))) $(addprefix handoff-revision_c-,$(GRADES))
$(addprefix handoff-revision_c-,$(GRADES)): handoff-revision_c-%: handoff-revision_b-%
	$(MAKE) --no-print-directory GRADE=$* BUILD=$(BUILD)/$* BASE_BUILD=$(BUILD) HANDOFF=$(BUILD)/handoff/$* handoff-revision_c-base
endif

.PRECIOUS: $(foreach top,$(REVISION_C_TOPS),$(top)/%.odb $(top)/.%.sum)

# Revision C's own checks: a pattern through every chain with the used
# spare flops in their places, flat timing in both modes with skew, the
# SLVT share and the drop of the levels added, the spares used and left,
# the four-state check of the patched RTL, and the stripe's checks of the
# metal-only change (REVISION_C_CHECK, in revision_c.mk).
REVISION_C_USED := $(REVISION_C_STRIPE)/used_spares.txt
$(REVISION_C_USED): $(REVISION_C_MAPPING)
	sed -n 's/^use {\([^}]*\)}.*/\1/p' $< > $@.new && [ -s $@.new ] && mv $@.new $@
REVISION_C_RUN_SUFFIX := $(if $(GRADE),_$(GRADE))_c

.PHONY: revision_c-spares revision_c-scan-shift revision_c-flat-timing revision_c-targets revision_c-fourstate revision_c-owncheck
revision_c-spares: $(REVISION_C_USED)
	@mkdir -p $(REVISION_C_CHECK)
	@status=0; \
	$(call spare_check,$(REVISION_C_STRIPE)/$(final_DB).def,vrt_stripe$(REVISION_C_RUN_SUFFIX),--used $(REVISION_C_USED)) \
	$(call floorplan_compare,$(REVISION_C_STRIPE)/$(final_DB).def,vrt_stripe$(if $(GRADE),_$(GRADE))) \
	exit $$status

revision_c-scan-shift:
	@mkdir -p $(REVISION_C_CHECK)
	@status=0; \
	SCAN_SIM='$(SIM_VERILATE)' THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PYTHON_EXE) scripts/scan_shift.py vrt_stripe --build $(REVISION_C) --out $(REVISION_C_CHECK)/scan_shift/vrt_stripe \
	  --chains vrt_stripe=$(REVISION_C_START)/reports/scan_chains.txt \
	  > $(REVISION_C_CHECK)/scan_shift_vrt_stripe.log 2>&1 || status=1; \
	grep -v -E '^chain .* at [0-9]+$$|cell models' $(REVISION_C_CHECK)/scan_shift_vrt_stripe.log; \
	SCAN_SIM='$(SIM_VERILATE)' THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PYTHON_EXE) scripts/scan_shift.py shuksan_vrt --build $(BUILD) --out $(REVISION_C_CHECK)/scan_shift/shuksan_vrt \
	  --netlist vrt_proj=$(REVISION_B_FRONT)/$(final_DB).v --chains vrt_proj=$(REVISION_B_FRONT)/reports/scan_chains.txt \
	  --netlist vrt_stripe=$(REVISION_C_STRIPE)/$(final_DB).v --chains vrt_stripe=$(REVISION_C_START)/reports/scan_chains.txt \
	  --netlist shuksan_vrt=$(REVISION_C)/shuksan_vrt/$(final_DB).v \
	  > $(REVISION_C_CHECK)/scan_shift_shuksan_vrt.log 2>&1 || status=1; \
	grep -v -E '^chain .* at [0-9]+$$|cell models' $(REVISION_C_CHECK)/scan_shift_shuksan_vrt.log; \
	exit $$status

# each top with its partitions, revision B's front end and revision C's
# stripes in place of A's
revision_c-flat-timing:
	@mkdir -p $(REVISION_C_CHECK)/flat_timing
	@status=0; \
	for top in $(notdir $(REVISION_C_TOPS)); do \
	  sdc=constraints; [ $$top = shuksan_vrt_eco ] && sdc=$(ECO_SDC_DIR); \
	  for mode in func shift; do \
	    mkdir -p $(REVISION_C_CHECK)/flat_timing/$$top; \
	    MODE=$$mode BUILD=$(BUILD) OUT_DIR=$(REVISION_C_CHECK)/flat_timing/$$top FLAT_SDC_DIR=$$sdc \
	    FLAT_NETLIST_shuksan_vrt=$(REVISION_C)/$$top/$(final_DB).v FLAT_SPEF_shuksan_vrt=$(REVISION_C)/$$top/$(final_DB).spef \
	    FLAT_NETLIST_vrt_proj=$(REVISION_B_FRONT)/$(final_DB).v FLAT_SPEF_vrt_proj=$(REVISION_B_FRONT)/$(final_DB).spef \
	    FLAT_NETLIST_vrt_stripe=$(REVISION_C_STRIPE)/$(final_DB).v FLAT_SPEF_vrt_stripe=$(REVISION_C_STRIPE)/$(final_DB).spef \
	    $(PNR_RUN) $(PNR_LOG) $(REVISION_C_CHECK)/flat_timing/$$top/$$mode.log scripts/flat_timing.tcl > /dev/null 2>&1 || status=1; \
	    grep -E '^flat timing' $(REVISION_C_CHECK)/flat_timing/$$top/$$mode.log | sed "s/^/$$top: /" \
	      || { echo "$$top flat timing $$mode: no result: FAIL"; status=1; }; \
	  done; \
	done; \
	exit $$status

revision_c-targets:
	@mkdir -p $(REVISION_C_CHECK)
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) scripts/targets.py --build $(BUILD) $(if $(GRADE),--grade $(GRADE)) \
	  --def vrt_proj=$(REVISION_B_FRONT)/$(final_DB).def --def vrt_stripe=$(REVISION_C_STRIPE)/$(final_DB).def \
	  --def shuksan_vrt=$(REVISION_C)/shuksan_vrt/$(final_DB).def \
	  --report vrt_proj=build/signoff/vrt_proj$(if $(GRADE),_$(GRADE))_b/report.json \
	  --report vrt_stripe=build/signoff/vrt_stripe$(REVISION_C_RUN_SUFFIX)/report.json \
	  --report shuksan_vrt=build/signoff/shuksan_vrt$(REVISION_C_RUN_SUFFIX)/report.json \
	  | tee $(REVISION_C_CHECK)/targets.log; \
	exit $${PIPESTATUS[0]}

revision_c-fourstate: $(REVISION_C_SOURCE)/.patched
	SIM_RUN='$(SIM_FOURSTATE)' scripts/fourstate.sh $(REVISION_C_CHECK)/fourstate $(REVISION_C_SOURCE)/rtl

revision_c-owncheck:
	@status=0; \
	for check in revision_c-stripe-checks revision_c-spares revision_c-scan-shift revision_c-flat-timing revision_c-targets revision_c-fourstate; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# revision C's share of make signoff, in both grades
ifeq ($(GRADE),)
SIGNOFF_FIRST += vrt_stripe_c $(foreach grade,$(GRADES),vrt_stripe_$(grade)_c)
SIGNOFF_LAST += shuksan_vrt_c shuksan_vrt_eco_c $(foreach grade,$(GRADES),shuksan_vrt_$(grade)_c)
SIGNOFF_LAYOUTS += revision_c-layouts $(addprefix revision_c-layouts-,$(GRADES))
SIGNOFF_OWN_CHECKS += revision_c-owncheck $(addprefix revision_c-owncheck-,$(GRADES))
.PHONY: $(addprefix revision_c-owncheck-,$(GRADES))
$(addprefix revision_c-owncheck-,$(GRADES)): revision_c-owncheck-%:
	$(MAKE) --no-print-directory GRADE=$* BUILD=$(BUILD)/$* BASE_BUILD=$(BUILD) revision_c-owncheck
endif

# The stripe with the spares that the change uses marked, and the change's
# own wires alone (doc/images/revision_c, committed)
.PHONY: revision_c-pictures
revision_c-pictures: $(REVISION_C_STRIPE)/$(final_DB).def $(REVISION_C_USED)
	@mkdir -p $(REVISION_C)/pictures $(PICTURE_DIR)/revision_c
	PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DEF=$< ROUTED_DEF=$< SIZE=$(PICTURE_SIZE) MACROS='$(vrt_stripe_MACROS)' \
	MARK_CELLS_FILE=$(REVISION_C_USED) MARK_CELLS_LABEL="$$(wc -w < $(REVISION_C_USED)) spares used" \
	ROUTED_NETS_FILE=$(REVISION_C_STRIPE)/7_1_eco_edit.nets \
	PLACED_IMAGE=$(PICTURE_DIR)/revision_c/vrt_stripe$(if $(GRADE),_$(GRADE))_c_spares.png \
	ROUTED_IMAGE=$(PICTURE_DIR)/revision_c/vrt_stripe$(if $(GRADE),_$(GRADE))_c_wires.png \
	$(PYTHON_EXE) flow/scripts/picture.py > $(REVISION_C)/pictures/vrt_stripe.log 2>&1 || { tail -5 $(REVISION_C)/pictures/vrt_stripe.log; exit 1; }
	@grep "^marked\|^drew\|^wrote" $(REVISION_C)/pictures/vrt_stripe.log
ifeq ($(GRADE),)
.PHONY: $(addprefix revision_c-pictures-,$(GRADES))
$(addprefix revision_c-pictures-,$(GRADES)): revision_c-pictures-%:
	$(MAKE) --no-print-directory GRADE=$* BUILD=$(BUILD)/$* BASE_BUILD=$(BUILD) revision_c-pictures
endif
