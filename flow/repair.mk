# ============================================================================
# repair.mk -- release 1.6: repaired top on the spare base partition
# ============================================================================
# Release 1.6 repairs three function defects of the top's own logic. The top
# is laid out again with the spare base's settings, pins and partition, from
# the release sources with three patches applied to a copy.

REPAIR           := repair
REPAIR_TOP       := wdec_top_$(REPAIR)
REPAIR_PATCHES   := $(ECO_PATCH) eco/table_bits.patch eco/top_repairs.patch
REPAIR_SOURCE    := build/$(REPAIR)/source
REPAIR_BUILD     := build/$(REPAIR_TOP)
REPAIR_COPIED    := $(ECO_COPIED) $(sort $(wildcard model/*.py)) tb/README.rst

REPAIR_VARS := $(filter-out TOP_BUILD=% TOP_RTL_DIR=%,$(SPARE_VARS)) \
  TOP_BUILD=$(REPAIR_BUILD) \
  TOP_RTL_DIR=$(REPAIR_SOURCE)/rtl

.PHONY: repair-source repair-synth repair-top repair-place repair-check repair-spare-check repair \
        repair-picture repair-handoff

# $(call repair_make,TARGETS)
repair_make = $(MAKE) --no-print-directory $(1) $(REPAIR_VARS)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The patches are applied in release order to one copy, which the repair's
# design description names.
repair-source:
	@mkdir -p $(REPAIR_BUILD)
	@stamp=$(REPAIR_BUILD)/source.stamp; \
	sum=$$(sha256sum $(REPAIR_PATCHES) $(REPAIR_COPIED) | sha256sum | cut -d' ' -f1); \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
	  echo "repair source: inputs unchanged"; \
	else \
	  rm -f $$stamp && rm -rf $(REPAIR_SOURCE) && mkdir -p $(REPAIR_SOURCE) && \
	  cp --parents $(REPAIR_COPIED) $(REPAIR_SOURCE) && \
	  for patch in $(REPAIR_PATCHES); do \
	    patch -p1 -s -d $(REPAIR_SOURCE) --no-backup-if-mismatch < $$patch >> $(REPAIR_BUILD)/source.log 2>&1 || \
	      { echo "repair source: $$patch does not apply, see $(REPAIR_BUILD)/source.log"; exit 1; }; \
	  done && \
	  echo "$$sum" > $$stamp && echo "repair source: patched"; \
	fi

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The spare base partition is used as it is. The top takes the routed
# derivative top's pins, as the spare base does, and places its own spare
# groups again.
repair-synth: repair-source
	$(call repair_make,top-synth)

repair-top: repair-source compact-top spare-partition
	$(call repair_make,top-layout top-views)

repair: repair-top

# Early stages for the landing checks
repair-place: repair-source compact-top spare-partition
	$(call repair_make,top-place)

repair-check: repair-source compact-top spare-partition
	$(call repair_make,top-check)

# The spare groups of both routed levels against the plan
repair-spare-check:
	$(call repair_make,spare-check-routed)

repair-picture:
	$(call repair_make,top-picture PICTURE=$(abspath doc/images/$(REPAIR))/top_layout.png)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The spare base's partition and the repaired top, beside the others
REPAIR_HANDOFF    := build/handoff/$(REPAIR)
REPAIR_VIEW_FILES  = $(subst $(TOP_VIEWS),$(REPAIR_BUILD)/views,$(TOP_VIEW_FILES))

repair-handoff:
	rm -rf $(REPAIR_HANDOFF)
	mkdir -p $(REPAIR_HANDOFF)/$(PARTITION) $(REPAIR_HANDOFF)/$(TOP)
	cp -r $(SPARE_HANDOFF)/$(PARTITION)/. $(REPAIR_HANDOFF)/$(PARTITION)/
	cp $(REPAIR_BUILD)/final.gds $(REPAIR_HANDOFF)/$(TOP)/$(TOP).gds
	cp $(REPAIR_VIEW_FILES) $(REPAIR_HANDOFF)/$(TOP)/
	cp doc/images/$(REPAIR)/ir_top_vdd.png doc/images/$(REPAIR)/ir_top_vss.png $(REPAIR_HANDOFF)/$(TOP)/
	@echo "repair-handoff: $$(find $(REPAIR_HANDOFF) -type f | wc -l) files in $(REPAIR_HANDOFF)"
