# The late change, made on the routed top: its exit on the south edge and
# the new port budgets. ECO_FROM is the build folder that holds the base
# (the top, the partitions and their views); make rebuilds it there first
# when it is $(BUILD).
ECO_FROM ?= $(BUILD)
ECO_BASE := $(ECO_FROM)/shuksan_vrt
ECO_DIR := $(BUILD)/shuksan_vrt_eco
ECO_VIEW_DIR := $(patsubst $(BUILD)/%,$(ECO_FROM)/%,$(SHUKSAN_VIEW_DIR))
ECO_PARTITION_LEFS := $(foreach partition,$(SHUKSAN_PARTITIONS),$(ECO_VIEW_DIR)/$(partition).lef)
ECO_PARTITION_GDS := $(foreach partition,$(SHUKSAN_PARTITIONS),$(ECO_FROM)/$(partition)/6_final.gds)
ECO_SCRIPTS := eco/platform.tcl flow/scripts/platform.tcl flow/shuksan_vrt/settings.tcl flow/shuksan_vrt/views.tcl $(PNR_HOOKS)

# constraints: the base's, with the patch applied to a copy
ECO_SDC_DIR := $(ECO_DIR)/constraints
$(ECO_SDC_DIR)/.patched: constraints/shuksan_vrt_func.sdc constraints/shuksan_vrt_shift.sdc eco/constraints.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp constraints/shuksan_vrt_func.sdc constraints/shuksan_vrt_shift.sdc $(@D)/
	patch --no-backup-if-mismatch -s -p1 -d $(ECO_DIR) < eco/constraints.patch
	touch $@

# one layout step of the change: target, script, database before
ECO_RUN = LEVEL=shuksan_vrt TOP=shuksan_vrt MACROS= BUILD_DIR=$(ECO_DIR) FLOW_DIR=flow/shuksan_vrt \
  SHUKSAN_VIEW_DIR=$(ECO_VIEW_DIR) ECO_SDC=$(ECO_SDC_DIR)/shuksan_vrt_func.sdc
define eco_step
$(1): $(2) $(3) $(ECO_SCRIPTS) $(ECO_SDC_DIR)/.patched
	@mkdir -p $$(@D)/reports $$(@D)/images
	$(ECO_RUN) IN_DB=$(3) OUT_DB=$$@ STAGE=$$(basename $$(@F)) BASE_SPEF=$(ECO_BASE)/6_final.spef \
	$$(PNR_RUN) $$(PNR_LOG) $$(basename $$@).log $(2) > /dev/null || { tail -40 $$(basename $$@).log; exit 1; }
	LEVEL=shuksan_vrt DEF=$$(basename $$@).def IMAGE=$$(@D)/images/$$(basename $$(@F)).png MACROS= \
	VIEW_LEFS='$(ECO_PARTITION_LEFS)' $$(IMAGE_RUN) flow/scripts/image.tcl > $$(@D)/images/$$(basename $$(@F)).log 2>&1 \
	  || { tail -20 $$(@D)/images/$$(basename $$(@F)).log; exit 1; }
endef
$(eval $(call eco_step,$(ECO_DIR)/7_1_eco_edit.odb,eco/edit.tcl,$(ECO_BASE)/6_final.odb))
$(eval $(call eco_step,$(ECO_DIR)/7_2_eco_route.odb,eco/route.tcl,$(ECO_DIR)/7_1_eco_edit.odb))
$(eval $(call eco_step,$(ECO_DIR)/7_3_eco_fill.odb,flow/shuksan_vrt/fill.tcl,$(ECO_DIR)/7_2_eco_route.odb))
$(eval $(call eco_step,$(ECO_DIR)/6_final.odb,eco/final.tcl,$(ECO_DIR)/7_3_eco_fill.odb))

# GDS with both partitions merged, as the base's, streamed again only when
# the checksum of its inputs changes
$(ECO_DIR)/.gds.sum: flow/shuksan_vrt/gds.py $(ECO_DIR)/6_final.odb $(ECO_PARTITION_GDS) $(ECO_PARTITION_LEFS) FORCE
	$(call checksum,'$(SHUKSAN_PARTITIONS)')

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/.gds.sum
	PLATFORM_DIR=$(PLATFORM_DIR) TOP=shuksan_vrt DEF=$(@D)/6_final.def GDS=$@ \
	PARTITION_LEFS='$(ECO_PARTITION_LEFS)' PARTITION_GDS='$(ECO_PARTITION_GDS)' \
	$(PYTHON_EXE) flow/shuksan_vrt/gds.py > $(@D)/6_final_gds.log 2>&1 || { tail -20 $(@D)/6_final_gds.log; exit 1; }

# The change's own bounds: cells changed at the top and in each partition,
# and every flop on its clock leaf and in its place in the chains. The
# partitions are the base's, so each is compared with the layout that the
# base was built on.
ECO_BUDGET_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,$(sort $(foreach partition,$(SHUKSAN_PARTITIONS),$($(partition)_MACROS))),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(ECO_PARTITION_LEFS)
ECO_BUDGET_PARTITIONS := $(foreach partition,$(SHUKSAN_PARTITIONS), \
  --partition $(partition)=$(ECO_FROM)/$(partition)/6_final.def,$(ECO_FROM)/$(partition)/6_final.def)

.PHONY: shuksan_vrt_eco shuksan_vrt_eco-gds shuksan_vrt_eco-budget shuksan_vrt_eco-clean
shuksan_vrt_eco: $(ECO_DIR)/6_final.odb
shuksan_vrt_eco-gds: $(ECO_DIR)/6_final.gds
shuksan_vrt_eco-budget: $(ECO_DIR)/6_final.odb
	$(PYTHON_EXE) scripts/eco_budget.py --start $(ECO_BASE)/6_final.def --final $(ECO_DIR)/6_final.def \
	  --lef $(ECO_BUDGET_LEFS) $(ECO_BUDGET_PARTITIONS) | tee $(ECO_DIR)/reports/eco_budget.rpt; \
	exit $${PIPESTATUS[0]}
shuksan_vrt_eco-clean:
	rm -rf $(ECO_DIR)

# flat timing of the changed top with every partition copy, at the late
# change's budgets
.PHONY: shuksan_vrt_eco-flat-timing
shuksan_vrt_eco-flat-timing: $(ECO_DIR)/6_final.odb
	@mkdir -p $(ECO_DIR)/flat_timing
	@status=0; \
	for mode in func shift; do \
	  MODE=$$mode BUILD=$(ECO_FROM) OUT_DIR=$(ECO_DIR)/flat_timing FLAT_SDC_DIR=$(ECO_SDC_DIR) \
	  FLAT_NETLIST_shuksan_vrt=$(ECO_DIR)/6_final.v FLAT_SPEF_shuksan_vrt=$(ECO_DIR)/6_final.spef \
	  $(PNR_RUN) $(PNR_LOG) $(ECO_DIR)/flat_timing/$$mode.log scripts/flat_timing.tcl > /dev/null 2>&1 || status=1; \
	  grep -E '^flat timing' $(ECO_DIR)/flat_timing/$$mode.log || { echo "flat timing $$mode: no result: FAIL"; status=1; }; \
	done; \
	exit $$status

# The exit's buffers fill the room that the base kept free, so the change
# adds one island there, and keeps the base's floorplan.
.PHONY: shuksan_vrt_eco-spares
shuksan_vrt_eco-spares: $(ECO_DIR)/6_final.odb
	@mkdir -p $(OWNCHECK)
	@status=0; \
	$(call spare_check,$(ECO_DIR)/6_final.def,shuksan_vrt_eco,--extra-islands 1) \
	$(call floorplan_compare,$(ECO_DIR)/6_final.def,shuksan_vrt_eco) \
	exit $$status

# the late change's share of make signoff
SIGNOFF_THEN += shuksan_vrt_eco
SIGNOFF_LAYOUTS += $(ECO_DIR)/6_final.gds
SIGNOFF_OWN_CHECKS += shuksan_vrt_eco-budget shuksan_vrt_eco-flat-timing shuksan_vrt_eco-spares
