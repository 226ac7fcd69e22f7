# The hand-off views are written from the routed databases as they stand.
# Nothing here lays out a level, so a missing layout stops make.
HANDOFF := $(BUILD)/handoff
HANDOFF_TOP := shuksan_vrt
HANDOFF_PARTITIONS := vrt_stripe vrt_proj
HANDOFF_LEVELS := $(HANDOFF_PARTITIONS) $(HANDOFF_TOP)
HANDOFF_CORNERS := ss tt ff
handoff_corner_ss := SS 0.63 V 100 C
handoff_corner_tt := TT 0.70 V 25 C
handoff_corner_ff := FF 0.77 V 0 C

# Every revision is laid out apart from the others, under the same file
# names: its top in one folder, and each partition that it changes in a
# folder of that name below another. A partition that it leaves alone hands
# on the views of the revision that it is made on. The first constraints
# file of a top is its functional mode. Revisions named in other make files
# add themselves with handoff_revision.
HANDOFF_REVISIONS := base eco
HANDOFF_BUILT_base := $(HANDOFF_LEVELS)
HANDOFF_TOP_LAYOUT_base := $(BUILD)/$(HANDOFF_TOP)
HANDOFF_PARTITION_LAYOUT_base := $(BUILD)

# the late change
HANDOFF_ECO_BUILD ?= $(BUILD)/shuksan_vrt_eco
HANDOFF_ECO_PARTITIONS ?=
HANDOFF_ECO_SDC ?= $(HANDOFF_ECO_BUILD)/constraints/shuksan_vrt_func.sdc $(HANDOFF_ECO_BUILD)/constraints/shuksan_vrt_shift.sdc
HANDOFF_FROM_eco := base
HANDOFF_BUILT_eco := $(HANDOFF_TOP) $(HANDOFF_ECO_PARTITIONS)
HANDOFF_TOP_LAYOUT_eco := $(HANDOFF_ECO_BUILD)
HANDOFF_PARTITION_LAYOUT_eco := $(HANDOFF_ECO_BUILD)
HANDOFF_SDC_eco := $(HANDOFF_ECO_SDC)

# The chip routes over the block on M8 and above only, so the top's
# abstract closes every layer that it uses over the whole die, the late
# change's reserved M7 tracks included. A partition's keeps its shapes,
# since the top routes across it.
HANDOFF_ABSTRACT_$(HANDOFF_TOP) := -bloat_occupied_layers

handoff_layout = $(if $(filter $(HANDOFF_TOP),$(2)),$(HANDOFF_TOP_LAYOUT_$(1)),$(HANDOFF_PARTITION_LAYOUT_$(1))/$(2))
handoff_sdc = $(if $(and $(HANDOFF_SDC_$(1)),$(filter $(HANDOFF_TOP),$(2))),$(HANDOFF_SDC_$(1)),constraints/$(2)_func.sdc constraints/$(2)_shift.sdc)
handoff_mode = $(lastword $(subst _, ,$(basename $(notdir $(1)))))
handoff_parts = $(if $(filter $(HANDOFF_TOP),$(1)),$(HANDOFF_PARTITIONS))
handoff_built = $(HANDOFF_BUILT_$(1))
handoff_owner = $(if $(filter $(2),$(HANDOFF_BUILT_$(1))),$(1),$(if $(HANDOFF_FROM_$(1)),$(call handoff_owner,$(HANDOFF_FROM_$(1)),$(2))))
handoff_names = $(2).gds $(2).v $(2).lef $(2)_pins.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).spef $(2)_$(corner).lib) \
  $(foreach sdc,$(call handoff_sdc,$(1),$(2)),$(2)_$(call handoff_mode,$(sdc)).sdc)
handoff_files = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(1)/$(level)/,$(call handoff_names,$(1),$(level))))
handoff_stamps = $(foreach level,$(call handoff_built,$(1)),$(HANDOFF)/$(1)/$(level)/.layout.sum)

# The GDS must have been streamed from the database beside it, and the
# top's from the partitions' GDS of the same revision. The base's GDS step
# keeps a record of the checksums it read, since its database can be
# rewritten unchanged after it. A layout without that record is judged by
# the dates of its files.
define handoff_level
$(1)_$(2)_LAYOUT = $(call handoff_layout,$(1),$(2))
$(1)_$(2)_INPUTS = $$(addprefix $$($(1)_$(2)_LAYOUT)/,6_final.odb 6_final.v 6_final.spef 6_final.gds)
$(1)_$(2)_MERGED = $$($(1)_$(2)_LAYOUT)/6_final.odb \
  $$(foreach part,$$(call handoff_parts,$(2)),$$(call handoff_layout,$$(call handoff_owner,$(1),$$(part)),$$(part))/6_final.gds)

$(HANDOFF)/$(1)/$(2)/.layout.sum: FORCE
	$$(foreach file,$$($(1)_$(2)_INPUTS) $$($(1)_$(2)_MERGED), \
	  $$(if $$(wildcard $$(file)),,$$(error hand-off $(1): $$(file) is missing, so $(2) of this revision is not laid out)))
	$$(foreach file,$$(call handoff_sdc,$(1),$(2)), \
	  $$(if $$(wildcard $$(file)),,$$(error hand-off $(1): $$(file) is missing, a constraints file of $(2))))
	@mkdir -p $$(@D)/logs
	@if { if [ -f $$($(1)_$(2)_LAYOUT)/.gds.sum ]; then \
	        sha256sum $$($(1)_$(2)_MERGED) | cut -c1-64 | grep -vxF -f <(cut -c1-64 $$($(1)_$(2)_LAYOUT)/.gds.sum); \
	      else \
	        find -L $$($(1)_$(2)_MERGED) -newer $$($(1)_$(2)_LAYOUT)/6_final.gds; \
	      fi; } | grep -q .; then \
	  echo "hand-off $(1): $$($(1)_$(2)_LAYOUT)/6_final.gds was not streamed from the present database, or at the top from the partitions' present GDS"; exit 1; \
	fi
	@sha256sum $$($(1)_$(2)_INPUTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "layout changed: $$@"; fi

$(HANDOFF)/$(1)/$(2)/$(2).gds: $(HANDOFF)/$(1)/$(2)/.layout.sum
	cp $$($(1)_$(2)_LAYOUT)/6_final.gds $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(HANDOFF)/$(1)/$(2)/.layout.sum
	cp $$($(1)_$(2)_LAYOUT)/6_final.v $$@

# abstract, with the obstruction cut back round each signal pin as the top
# reads its partitions
$(HANDOFF)/$(1)/$(2)/$(2).lef: $(HANDOFF)/$(1)/$(2)/.layout.sum flow/scripts/handoff_abstract.tcl flow/shuksan_vrt/clear_pins.py
	IN_DB=$$($(1)_$(2)_LAYOUT)/6_final.odb OUT=$$(@D)/logs/$(2)_abstract.lef ABSTRACT_OPTIONS='$$(HANDOFF_ABSTRACT_$(2))' \
	$$(PNR_RUN) $$(PNR_LOG) $$(@D)/logs/$(2)_lef.log flow/scripts/handoff_abstract.tcl > /dev/null \
	  || { tail -20 $$(@D)/logs/$(2)_lef.log; exit 1; }
	IN=$$(@D)/logs/$(2)_abstract.lef OUT=$$@ $$(PYTHON_EXE) flow/shuksan_vrt/clear_pins.py

$(HANDOFF)/$(1)/$(2)/$(2)_pins.txt: $(HANDOFF)/$(1)/$(2)/$(2).lef $(HANDOFF)/$(1)/$(2)/$(2).v flow/scripts/pin_order.py
	LEF=$$< NETLIST=$$(@D)/$(2).v TOP='$$($(2)_TOP)' OUT=$$@ $$(PYTHON_EXE) flow/scripts/pin_order.py

# the Liberty views are written from the functional mode less its drivers,
# which the model would count into every arc from an input
$(HANDOFF)/$(1)/$(2)/logs/$(2)_model.sdc: $(firstword $(call handoff_sdc,$(1),$(2))) | $(HANDOFF)/$(1)/$(2)/.layout.sum
	sed '/^set_driving_cell/d' $$< > $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(2),$(corner))))
$(foreach sdc,$(call handoff_sdc,$(1),$(2)),$(eval $(call handoff_mode_sdc,$(1),$(2),$(sdc))))
endef

# The kit's extraction rules hold one model, so every corner's SPEF carries
# the same parasitics and names its corner in a comment.
define handoff_corner
$(HANDOFF)/$(1)/$(2)/$(2)_$(3).spef: $(HANDOFF)/$(1)/$(2)/.layout.sum
	sed '/^\*L_UNIT/a // corner $(handoff_corner_$(3)), from the only model of the extraction rules' \
	  $$($(1)_$(2)_LAYOUT)/6_final.spef > $$@
	grep -q '^// corner $(handoff_corner_$(3))' $$@
	grep -q '^\*DESIGN "$$($(2)_TOP)"' $$@

$(HANDOFF)/$(1)/$(2)/$(2)_$(3).lib: $(HANDOFF)/$(1)/$(2)/.layout.sum flow/scripts/handoff_timing.tcl \
  $(HANDOFF)/$(1)/$(2)/$(2)_$(3).spef $(HANDOFF)/$(1)/$(2)/logs/$(2)_model.sdc \
  $(foreach part,$(call handoff_parts,$(2)),$(HANDOFF)/$(1)/$(part)/$(part)_$(3).lib)
	LEVEL=$(2) TOP='$$($(2)_TOP)' MACROS='$$($(2)_MACROS)' CORNERS=$(3) \
	PARTITIONS='$(call handoff_parts,$(2))' VIEWS=$(HANDOFF)/$(1) IN_DB=$$($(1)_$(2)_LAYOUT)/6_final.odb \
	SDC=$$(@D)/logs/$(2)_model.sdc OUT=$$@ \
	$$(PNR_RUN) $$(PNR_LOG) $$(@D)/logs/$(2)_$(3).log flow/scripts/handoff_timing.tcl > /dev/null \
	  || { tail -20 $$(@D)/logs/$(2)_$(3).log; exit 1; }
endef

# Each mode's constraints as the timer reads them on the routed level, at SS
# and FF, so that the port budgets name their reference registers and the
# file needs nothing else.
define handoff_mode_sdc
$(HANDOFF)/$(1)/$(2)/$(2)_$(call handoff_mode,$(3)).sdc: $(HANDOFF)/$(1)/$(2)/.layout.sum flow/scripts/handoff_timing.tcl $(3) \
  $(HANDOFF)/$(1)/$(2)/$(2)_ss.spef $(HANDOFF)/$(1)/$(2)/$(2)_ff.spef \
  $(foreach part,$(call handoff_parts,$(2)),$(foreach corner,ss ff,$(HANDOFF)/$(1)/$(part)/$(part)_$(corner).lib))
	LEVEL=$(2) TOP='$$($(2)_TOP)' MACROS='$$($(2)_MACROS)' CORNERS='ss ff' \
	PARTITIONS='$(call handoff_parts,$(2))' VIEWS=$(HANDOFF)/$(1) IN_DB=$$($(1)_$(2)_LAYOUT)/6_final.odb \
	SDC=$(3) OUT=$$@ \
	$$(PNR_RUN) $$(PNR_LOG) $$(@D)/logs/$(2)_$(call handoff_mode,$(3)).log flow/scripts/handoff_timing.tcl > /dev/null \
	  || { tail -20 $$(@D)/logs/$(2)_$(call handoff_mode,$(3)).log; exit 1; }
endef

# partitions that a revision leaves alone
define handoff_copy
$(HANDOFF)/$(1)/$(2)/$(3): $(HANDOFF)/$(HANDOFF_FROM_$(1))/$(2)/$(3)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

define handoff_target
.PHONY: handoff-$(subst /,-,$(1))
handoff-$(subst /,-,$(1)): $(call handoff_stamps,$(1)) $(call handoff_files,$(1))
endef

handoff_revision = $(foreach level,$(call handoff_built,$(1)),$(eval $(call handoff_level,$(1),$(level)))) \
  $(foreach level,$(filter-out $(call handoff_built,$(1)),$(HANDOFF_LEVELS)), \
    $(foreach name,$(call handoff_names,$(1),$(level)),$(eval $(call handoff_copy,$(1),$(level),$(name))))) \
  $(eval $(call handoff_target,$(1)))
$(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_revision,$(revision)))

# every layout is checked before any view is written
.PHONY: handoff
handoff: $$(foreach revision,$$(HANDOFF_REVISIONS),$$(call handoff_stamps,$$(revision))) \
  $$(foreach revision,$$(HANDOFF_REVISIONS),$$(call handoff_files,$$(revision)))
