# ============================================================================
# compact.mk -- compact derivative: both levels in a smaller outline
# ============================================================================
# The derivative builds release 1.1's function at 1.06 GHz in a partition of
# 60% utilization and the top that four of them give at 5:4. It reuses the
# release's flow and scripts; its own settings (outline, utilization target,
# build folders, the patched RTL of release 1.1, the pin order of the routed
# 1.1 top, the bump table) reach them as variables of a second make, so
# that the 1.x and grade builds stay as they are. doc/compact.rst derives
# the outline.

COMPACT                 := compact
COMPACT_PARTITION_BUILD := build/wdec_partition_$(COMPACT)
COMPACT_TOP_BUILD       := build/wdec_top_$(COMPACT)
# 293 steps of 0.432 um by 37 of 2.16 um: 10,116 um2, which leaves the spine
# 51.84 um in a 5:4 die of 56,136 um2
COMPACT_OUTLINE         := 126.576 79.92
COMPACT_UTILIZATION     := 0.617

COMPACT_VARS := PARTITION_BUILD=$(COMPACT_PARTITION_BUILD) \
  PARTITION_OUTLINE="$(COMPACT_OUTLINE)" \
  PARTITION_UTILIZATION=$(COMPACT_UTILIZATION) \
  TOP_BUILD=$(COMPACT_TOP_BUILD) \
  TOP_RTL_DIR=$(ECO_SOURCE)/rtl \
  TOP_PIN_ORDER_DEF=$(abspath $(ECO_BUILD))/final.def \
  TOP_BUMPS_TOML=signoff/wdec_top_$(COMPACT)_bumps.toml \
  BUMP_ROW_OFFSET=0.5

.PHONY: compact-partition compact-top compact compact-partition-place compact-partition-check \
        compact-top-synth compact-top-place compact-top-check compact-picture compact-bumps

# $(call compact_make,TARGETS)
compact_make = $(MAKE) --no-print-directory $(1) $(COMPACT_VARS)

compact-partition:
	$(call compact_make,partition-layout partition-shift-sdc)

compact-top: eco-layout compact-partition
	$(call compact_make,top-layout top-views)

compact: compact-top

# The feed points of the bumps over the derivative's die
compact-bumps: eco-layout compact-partition
	$(call compact_make,top-bumps)

# Pictures of both levels for the README
compact-picture:
	$(call compact_make,partition-picture PICTURE=$(abspath doc/images/$(COMPACT))/partition_layout.png)
	$(call compact_make,top-picture PICTURE=$(abspath doc/images/$(COMPACT))/top_layout.png)

# Early stages for the landing checks
compact-partition-place:
	$(call compact_make,partition-place)

compact-partition-check:
	$(call compact_make,partition-check)

compact-top-synth: eco-source
	$(call compact_make,top-synth)

compact-top-place: eco-layout compact-partition
	$(call compact_make,top-place)

compact-top-check: eco-layout compact-partition
	$(call compact_make,top-check)

# ----------------------------------------------------------------------------
# Hand-off of the derivative
# ----------------------------------------------------------------------------
# The same views as the release, from the derivative's builds, beside the
# release's in the hand-off folder.
COMPACT_HANDOFF         := build/handoff/$(COMPACT)
COMPACT_PARTITION_OUT   := $(COMPACT_HANDOFF)/$(PARTITION)
COMPACT_TOP_OUT         := $(COMPACT_HANDOFF)/$(TOP)
COMPACT_PARTITION_VIEWS := $(COMPACT_PARTITION_BUILD)/views
COMPACT_TOP_VIEWS       := $(COMPACT_TOP_BUILD)/views

.PHONY: compact-handoff compact-model-against-flat

compact-handoff:
	rm -rf $(COMPACT_HANDOFF)
	mkdir -p $(COMPACT_PARTITION_OUT) $(COMPACT_TOP_OUT)
	cp $(COMPACT_PARTITION_BUILD)/final.gds $(COMPACT_PARTITION_OUT)/$(PARTITION).gds
	cp $(COMPACT_PARTITION_VIEWS)/$(PARTITION).lef $(COMPACT_PARTITION_VIEWS)/$(PARTITION).v $(COMPACT_PARTITION_OUT)/
	cp $(COMPACT_PARTITION_VIEWS)/$(PARTITION).sdc $(COMPACT_PARTITION_OUT)/$(PARTITION)_func.sdc
	cp $(COMPACT_PARTITION_VIEWS)/$(PARTITION)_shift.sdc $(COMPACT_PARTITION_OUT)/
	cp $(foreach corner,$(PARTITION_VIEW_CORNERS),$(COMPACT_PARTITION_VIEWS)/$(PARTITION)_$(corner).lib \
	  $(COMPACT_PARTITION_VIEWS)/$(PARTITION)_$(corner).spef) $(COMPACT_PARTITION_OUT)/
	cp $(COMPACT_TOP_BUILD)/final.gds $(COMPACT_TOP_OUT)/$(TOP).gds
	cp $(subst $(TOP_VIEWS),$(COMPACT_TOP_VIEWS),$(TOP_VIEW_FILES)) $(COMPACT_TOP_OUT)/
	cp doc/images/$(COMPACT)/ir_partition_vdd.png doc/images/$(COMPACT)/ir_partition_vss.png \
	  $(COMPACT_PARTITION_OUT)/
	cp doc/images/$(COMPACT)/ir_top_vdd.png doc/images/$(COMPACT)/ir_top_vss.png $(COMPACT_TOP_OUT)/
	@echo "compact-handoff: $$(find $(COMPACT_HANDOFF) -type f | wc -l) files in $(COMPACT_HANDOFF)"

# ----------------------------------------------------------------------------
# Partition models against flat timing, on the derivative
# ----------------------------------------------------------------------------
COMPACT_FLAT_VARS := FLAT_TOP_NETLIST=$(COMPACT_TOP_BUILD)/final.v FLAT_TOP_SPEF=$(COMPACT_TOP_BUILD)/final.spef \
  FLAT_PARTITION_NETLIST=$(COMPACT_PARTITION_BUILD)/final.v \
  FLAT_PARTITION_SPEF=$(COMPACT_PARTITION_VIEWS)/$(PARTITION)_SS.spef FLAT_BUILD=build/flat_$(COMPACT)

compact-model-against-flat:
	$(call compact_make,model-against-flat $(COMPACT_FLAT_VARS))
