shuksan_vrt_TOP = shuksan_vrt
shuksan_vrt_RTL = rtl/vrt_pkg.sv rtl/vrt_clock_gate.sv rtl/vrt_sync.sv rtl/vrt_reset_ctrl.sv \
  rtl/vrt_xbar_queue.sv rtl/vrt_xbar.sv rtl/vrt_out_collect.sv rtl/vrt_rr_pipe.sv \
  rtl/vrt_proj.sv rtl/vrt_stripe.sv rtl/shuksan_vrt.sv
shuksan_vrt_BLACKBOXES = vrt_proj vrt_stripe
shuksan_vrt_MACROS =
shuksan_vrt_RESETS = rst_n fab_rst_n

# Partition views at SS and FF. The routed partitions give the hand-off
# views in $(BUILD)/views, which the top reads. An earlier stage of the
# partitions (SHUKSAN_VIEW_STAGE=3_5_detail_place) gives views written in
# the top's own folder from their placed databases. With SHUKSAN_VIEW_SOURCE
# empty, those come from the databases as they stand, and make leaves the
# partitions' flow alone.
SHUKSAN_VIEW_STAGE ?= 6_final
SHUKSAN_PARTITIONS := vrt_stripe vrt_proj
ifeq ($(SHUKSAN_VIEW_STAGE),6_final)
export SHUKSAN_VIEW_DIR := $(BUILD)/shuksan_vrt/routed_views
else
export SHUKSAN_VIEW_DIR := $(BUILD)/shuksan_vrt/views
endif
shuksan_vrt_DEPENDS = $(foreach partition,$(SHUKSAN_PARTITIONS), \
  $(SHUKSAN_VIEW_DIR)/$(partition).lef $(SHUKSAN_VIEW_DIR)/$(partition)_ss.lib $(SHUKSAN_VIEW_DIR)/$(partition)_ff.lib)

ifneq ($(SHUKSAN_VIEW_STAGE),6_final)
SHUKSAN_VIEW_SOURCE ?= $(BUILD)/%/$(SHUKSAN_VIEW_STAGE).odb

$(SHUKSAN_VIEW_DIR)/%.lef: flow/shuksan_vrt/placed_abstract.tcl $(SHUKSAN_VIEW_SOURCE)
	@mkdir -p $(@D)
	IN_DB=$(BUILD)/$*/$(SHUKSAN_VIEW_STAGE).odb OUT=$@ \
	$(PNR_RUN) $(PNR_LOG) $(@D)/$*_lef.log flow/shuksan_vrt/placed_abstract.tcl > /dev/null \
	  || { tail -20 $(@D)/$*_lef.log; exit 1; }

define shuksan_placed_view
$$(SHUKSAN_VIEW_DIR)/%_$(1).lib: flow/shuksan_vrt/placed_view.tcl constraints/%_func.sdc $$(SHUKSAN_VIEW_SOURCE)
	@mkdir -p $$(@D)
	LEVEL=$$* TOP='$$($$*_TOP)' MACROS='$$($$*_MACROS)' BUILD_DIR=$$(@D) STAGE=view_$(1) CORNER=$(1) \
	IN_DB=$$(BUILD)/$$*/$$(SHUKSAN_VIEW_STAGE).odb OUT=$$@ \
	$$(PNR_RUN) $$(PNR_LOG) $$(@D)/$$*_$(1).log flow/shuksan_vrt/placed_view.tcl > /dev/null \
	  || { tail -20 $$(@D)/$$*_$(1).log; exit 1; }
endef
$(foreach corner,ss ff,$(eval $(call shuksan_placed_view,$(corner))))
endif

# The top reads the hand-off views with the obstructions of each abstract
# cut back from its signal pins. The Liberty views are the same files.
ifeq ($(SHUKSAN_VIEW_STAGE),6_final)
$(SHUKSAN_VIEW_DIR)/%.lef: flow/shuksan_vrt/clear_pins.py $(BUILD)/views/%.lef
	@mkdir -p $(@D)
	IN=$(BUILD)/views/$*.lef OUT=$@ $(PYTHON_EXE) flow/shuksan_vrt/clear_pins.py

$(SHUKSAN_VIEW_DIR)/%.lib: $(BUILD)/views/%.lib
	@mkdir -p $(@D)
	cp $< $@
endif

.PHONY: shuksan_vrt-partition-views
shuksan_vrt-partition-views: $(shuksan_vrt_DEPENDS)

# The top's GDS takes in each partition's own GDS in place of its abstract.
SHUKSAN_PARTITION_GDS := $(foreach partition,$(SHUKSAN_PARTITIONS),$(BUILD)/$(partition)/6_final.gds)

$(BUILD)/shuksan_vrt/.gds.sum: flow/shuksan_vrt/gds.py $(BUILD)/shuksan_vrt/6_final.odb $(SHUKSAN_PARTITION_GDS) \
  $(filter %.lef,$(shuksan_vrt_DEPENDS)) FORCE
	$(call checksum,'$(SHUKSAN_PARTITIONS)')

$(BUILD)/shuksan_vrt/6_final.gds: $(BUILD)/shuksan_vrt/.gds.sum
	PLATFORM_DIR=$(PLATFORM_DIR) TOP=shuksan_vrt DEF=$(@D)/6_final.def GDS=$@ \
	PARTITION_LEFS='$(filter %.lef,$(shuksan_vrt_DEPENDS))' PARTITION_GDS='$(SHUKSAN_PARTITION_GDS)' \
	$(PYTHON_EXE) flow/shuksan_vrt/gds.py > $(@D)/6_final_gds.log 2>&1 || { tail -20 $(@D)/6_final_gds.log; exit 1; }

# A grade takes the top's pins from the base's floorplan.
ifneq ($(GRADE),)
export BASE_PIN_DEF := $(BASE_BUILD)/shuksan_vrt/2_1_floorplan.def
shuksan_vrt_DEPENDS += $(BASE_PIN_DEF)
endif
