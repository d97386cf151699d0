# ============================================================================
# spare.mk -- spare base: the compact derivative with spare cell groups
# ============================================================================
# The spare base is the compact derivative (release 1.3) with the spare cell
# groups of doc/spares.rst in its base layers, at both levels, in the same
# outlines and with the same pins. It reuses the derivative's settings and
# the release's scripts; its own are the build folders, the pins of the
# routed derivative at each level and SPARES=1, passed as variables of a
# second make.

SPARE                 := spare
SPARE_PARTITION_BUILD := build/wdec_partition_$(SPARE)
SPARE_TOP_BUILD       := build/wdec_top_$(SPARE)

SPARE_VARS := PARTITION_BUILD=$(SPARE_PARTITION_BUILD) \
  PARTITION_OUTLINE="$(COMPACT_OUTLINE)" \
  PARTITION_UTILIZATION=$(COMPACT_UTILIZATION) \
  PARTITION_PIN_DEF=$(abspath $(COMPACT_PARTITION_BUILD))/io.def \
  TOP_BUILD=$(SPARE_TOP_BUILD) \
  TOP_RTL_DIR=$(ECO_SOURCE)/rtl \
  TOP_PIN_DEF=$(abspath $(COMPACT_TOP_BUILD))/final.def \
  TOP_BUMPS_TOML=signoff/wdec_top_$(COMPACT)_bumps.toml \
  BUMP_ROW_OFFSET=0.5 \
  SPARES=1

.PHONY: spare-partition-pins spare-partition spare-top spare spare-partition-place spare-partition-check \
        spare-top-synth spare-top-place spare-top-check spare-check spare-check-selftest

# $(call spare_make,TARGETS)
spare_make = $(MAKE) --no-print-directory $(1) $(SPARE_VARS)

# The pins come from the derivative's placed pins at the partition and from
# its routed top.
spare-partition-pins:
	$(call compact_make,partition-io)

spare-partition: spare-partition-pins
	$(call spare_make,partition-layout partition-shift-sdc)

spare-top: compact-top spare-partition
	$(call spare_make,top-layout top-views)

spare: spare-top

# Early stages for the landing checks
spare-partition-place: spare-partition-pins
	$(call spare_make,partition-place)

spare-partition-check: spare-partition-pins
	$(call spare_make,partition-check)

spare-top-synth: eco-source
	$(call spare_make,top-synth)

spare-top-place: compact-top spare-partition
	$(call spare_make,top-place)

spare-top-check: compact-top spare-partition
	$(call spare_make,top-check)

# The spare check on both routed levels
spare-check:
	$(call spare_make,spare-check-routed)

# The spare check must fail on the placed partition with a group removed
# and with a spare output given a load.
spare-check-selftest: spare-partition-place
	PARTITION_OUTLINE="$(COMPACT_OUTLINE)" tests/spares/selftest.sh '$(layout_command)' $(PARTITION) \
	  $(SPARE_PARTITION_BUILD)/place.def build/spare_selftest

# Pictures of both levels for the README
spare-picture:
	$(call spare_make,partition-picture PICTURE=$(abspath doc/images/$(SPARE))/partition_layout.png)
	$(call spare_make,top-picture PICTURE=$(abspath doc/images/$(SPARE))/top_layout.png)

# ----------------------------------------------------------------------------
# Hand-off of the spare base
# ----------------------------------------------------------------------------
# The same views as the release, from the spare base's builds, beside the
# others in the hand-off folder.
SPARE_HANDOFF         := build/handoff/$(SPARE)
SPARE_PARTITION_OUT   := $(SPARE_HANDOFF)/$(PARTITION)
SPARE_TOP_OUT         := $(SPARE_HANDOFF)/$(TOP)
SPARE_PARTITION_VIEWS := $(SPARE_PARTITION_BUILD)/views
SPARE_TOP_VIEWS       := $(SPARE_TOP_BUILD)/views

.PHONY: spare-handoff

spare-handoff:
	rm -rf $(SPARE_HANDOFF)
	mkdir -p $(SPARE_PARTITION_OUT) $(SPARE_TOP_OUT)
	cp $(SPARE_PARTITION_BUILD)/final.gds $(SPARE_PARTITION_OUT)/$(PARTITION).gds
	cp $(SPARE_PARTITION_VIEWS)/$(PARTITION).lef $(SPARE_PARTITION_VIEWS)/$(PARTITION).v $(SPARE_PARTITION_OUT)/
	cp $(SPARE_PARTITION_VIEWS)/$(PARTITION).sdc $(SPARE_PARTITION_OUT)/$(PARTITION)_func.sdc
	cp $(SPARE_PARTITION_VIEWS)/$(PARTITION)_shift.sdc $(SPARE_PARTITION_OUT)/
	cp $(foreach corner,$(PARTITION_VIEW_CORNERS),$(SPARE_PARTITION_VIEWS)/$(PARTITION)_$(corner).lib \
	  $(SPARE_PARTITION_VIEWS)/$(PARTITION)_$(corner).spef) $(SPARE_PARTITION_OUT)/
	cp $(SPARE_TOP_BUILD)/final.gds $(SPARE_TOP_OUT)/$(TOP).gds
	cp $(subst $(TOP_VIEWS),$(SPARE_TOP_VIEWS),$(TOP_VIEW_FILES)) $(SPARE_TOP_OUT)/
	cp doc/images/$(SPARE)/ir_partition_vdd.png doc/images/$(SPARE)/ir_partition_vss.png \
	  $(SPARE_PARTITION_OUT)/
	cp doc/images/$(SPARE)/ir_top_vdd.png doc/images/$(SPARE)/ir_top_vss.png $(SPARE_TOP_OUT)/
	@echo "spare-handoff: $$(find $(SPARE_HANDOFF) -type f | wc -l) files in $(SPARE_HANDOFF)"
