shuksan_vrt_TOP = shuksan_vrt
shuksan_vrt_RTL = rtl/vrt_pkg.sv rtl/vrt_clock_gate.sv rtl/vrt_sync.sv rtl/vrt_reset_ctrl.sv \
  rtl/vrt_xbar_queue.sv rtl/vrt_xbar.sv rtl/vrt_out_collect.sv rtl/vrt_rr_pipe.sv \
  rtl/vrt_proj.sv rtl/vrt_stripe.sv rtl/shuksan_vrt.sv
shuksan_vrt_BLACKBOXES = vrt_proj vrt_stripe
shuksan_vrt_MACROS =
shuksan_vrt_RESETS = rst_n fab_rst_n

# Partition views at SS and FF. Routed partitions give the hand-off views
# in $(BUILD)/views. Before that, the top reads views written in its own
# folder from the partitions' placed databases. With SHUKSAN_VIEW_SOURCE
# empty, those come from the databases as they stand, and make leaves the
# partitions' flow alone.
SHUKSAN_VIEW_STAGE ?= 3_4_detail_place
SHUKSAN_PARTITIONS := vrt_stripe vrt_proj
ifeq ($(SHUKSAN_VIEW_STAGE),6_final)
export SHUKSAN_VIEW_DIR := $(BUILD)/views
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

.PHONY: shuksan_vrt-partition-views
shuksan_vrt-partition-views: $(shuksan_vrt_DEPENDS)
