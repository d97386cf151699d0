# ============================================================================
# handoff.mk -- top views and the hand-off of both levels
# ============================================================================

HANDOFF_FLOW := flow/handoff

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
# Liberty and parasitics each corner in a session of its own, the abstract,
# netlist and functional constraints with the slow corner, and the shift
# constraints from a session of their own.
TOP_VIEW_CORNERS := SS TT FF
TOP_VIEWS        := $(TOP_BUILD)/views
TOP_VIEW_FILES   := $(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP).v \
                    $(foreach mode,func shift,$(TOP_VIEWS)/$(TOP)_$(mode).sdc) \
                    $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib \
                      $(TOP_VIEWS)/$(TOP)_$(corner).spef)

.PHONY: top-views partition-shift-sdc handoff model-against-flat

# The top's stamp does not look at the outputs, so a missing view clears it.
top-views: top-finish
	@ls $(TOP_VIEW_FILES) > /dev/null 2>&1 || rm -f $(TOP_BUILD)/views.stamp
	$(call top_when_changed,views,$(TOP_SETUP) $(TOP_FLOW)/views.tcl $(TOP_FLOW)/top_lef.py \
	    $(HANDOFF_FLOW)/mode_sdc.tcl constraints/$(TOP)_shift.sdc $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.sdc,\
	  $(foreach corner,$(TOP_VIEW_CORNERS),PYTHON=$(PYTHON) VIEW_CORNER=$(corner) \
	    $(call layout,$(TOP_FLOW)/views.tcl,$(TOP_BUILD)/views_$(corner).log) &&) \
	  MODE_LEVEL=$(TOP) TOP_SDC=constraints/$(TOP)_shift.sdc MODE_SDC=$(abspath $(TOP_VIEWS))/$(TOP)_shift.sdc \
	    $(call layout,$(HANDOFF_FLOW)/mode_sdc.tcl,$(TOP_BUILD)/views_shift.log))

# ----------------------------------------------------------------------------
# Partition shift constraints
# ----------------------------------------------------------------------------
partition-shift-sdc: partition-finish
	$(call when_changed,shift_sdc,$(PARTITION_SETUP) $(HANDOFF_FLOW)/mode_sdc.tcl \
	    constraints/$(PARTITION)_shift.sdc $(PARTITION_BUILD)/final.odb,\
	  MODE_LEVEL=$(PARTITION) PARTITION_SDC=constraints/$(PARTITION)_shift.sdc \
	    MODE_SDC=$(abspath $(PARTITION_VIEWS))/$(PARTITION)_shift.sdc \
	    $(call layout,$(HANDOFF_FLOW)/mode_sdc.tcl,$(PARTITION_BUILD)/shift_sdc.log),\
	  $(PARTITION_VIEWS)/$(PARTITION)_shift.sdc)

# ----------------------------------------------------------------------------
# Hand-off of both levels
# ----------------------------------------------------------------------------
# The partition abstract is the one that the top reads.
HANDOFF           := build/handoff
HANDOFF_PARTITION := $(HANDOFF)/$(PARTITION)
HANDOFF_TOP       := $(HANDOFF)/$(TOP)

handoff: partition-layout partition-shift-sdc top-layout top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_PARTITION) $(HANDOFF_TOP) $(HANDOFF)/stimulus
	cp $(PARTITION_BUILD)/final.gds $(HANDOFF_PARTITION)/$(PARTITION).gds
	cp $(PARTITION_ABSTRACT) $(HANDOFF_PARTITION)/$(PARTITION).lef
	cp $(PARTITION_VIEWS)/$(PARTITION).v $(HANDOFF_PARTITION)/
	cp $(PARTITION_VIEWS)/$(PARTITION).sdc $(HANDOFF_PARTITION)/$(PARTITION)_func.sdc
	cp $(PARTITION_VIEWS)/$(PARTITION)_shift.sdc $(HANDOFF_PARTITION)/
	cp $(foreach corner,$(PARTITION_VIEW_CORNERS),$(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib \
	  $(PARTITION_VIEWS)/$(PARTITION)_$(corner).spef) $(HANDOFF_PARTITION)/
	cp doc/images/ir_partition_vdd.png doc/images/ir_partition_vss.png $(HANDOFF_PARTITION)/
	cp $(TOP_BUILD)/final.gds $(HANDOFF_TOP)/$(TOP).gds
	cp $(TOP_VIEW_FILES) $(HANDOFF_TOP)/
	cp doc/images/ir_top_vdd.png doc/images/ir_top_vss.png $(HANDOFF_TOP)/
	cp tests/cases/virus.in.hex tests/cases/virus.len.hex tests/cases/virus.out.hex $(HANDOFF)/stimulus/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(grep -c . $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"

# ----------------------------------------------------------------------------
# Partition models against flat timing
# ----------------------------------------------------------------------------
# Reads the top's final reports and the logs of the last check-flat run.
model-against-flat:
	$(PYTHON) $(HANDOFF_FLOW)/model_against_flat.py --top-build $(TOP_BUILD) --flat-build $(FLAT_BUILD)
