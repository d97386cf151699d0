# ============================================================================
# handoff.mk -- top views and the hand-off of both levels
# ============================================================================

HANDOFF_FLOW := flow/handoff

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
# Liberty and parasitics each corner in a session of its own, the abstract,
# netlist and functional constraints with the slow corner, and the shift
# constraints from a session of their own. The abstract reads the final GDS
# for the metal inside its openings.
TOP_VIEW_CORNERS := SS TT FF
TOP_VIEWS        := $(TOP_BUILD)/views
TOP_VIEW_FILES   := $(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP).v \
                    $(foreach mode,func shift,$(TOP_VIEWS)/$(TOP)_$(mode).sdc) \
                    $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib \
                      $(TOP_VIEWS)/$(TOP)_$(corner).spef)

.PHONY: top-views partition-shift-sdc handoff model-against-flat

# The top's stamp does not look at the outputs, so a missing view clears it.
top-views: top-finish top-gds
	@ls $(TOP_VIEW_FILES) > /dev/null 2>&1 || rm -f $(TOP_BUILD)/views.stamp
	$(call top_when_changed,views,$(TOP_SETUP) $(TOP_FLOW)/views.tcl $(TOP_FLOW)/top_lef.py \
	    flow/common/abstract_metal.py $(HANDOFF_FLOW)/mode_sdc.tcl constraints/$(TOP)_shift.sdc \
	    $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.sdc $(TOP_BUILD)/final.gds,\
	  $(foreach corner,$(TOP_VIEW_CORNERS),PYTHON=$(PYTHON) VIEW_CORNER=$(corner) \
	    $(call layout,$(TOP_FLOW)/views.tcl,$(TOP_BUILD)/views_$(corner).log) &&) \
	  MODE_LEVEL=$(TOP) TOP_SDC=constraints/$(TOP)_shift.sdc MODE_SDC=$(abspath $(TOP_VIEWS))/$(TOP)_shift.sdc \
	    $(call layout,$(HANDOFF_FLOW)/mode_sdc.tcl,$(TOP_BUILD)/views_shift.log))

# ----------------------------------------------------------------------------
# Partition shift constraints
# ----------------------------------------------------------------------------
# Written into the views folder, so after the views stage that makes it
partition-shift-sdc: partition-finish partition-views
	$(call when_changed,shift_sdc,$(PARTITION_SETUP) $(HANDOFF_FLOW)/mode_sdc.tcl \
	    constraints/$(PARTITION)_shift.sdc $(PARTITION_BUILD)/final.odb,\
	  MODE_LEVEL=$(PARTITION) PARTITION_FUNC_SDC=constraints/$(PARTITION)_shift.sdc \
	    MODE_SDC=$(abspath $(PARTITION_VIEWS))/$(PARTITION)_shift.sdc \
	    $(call layout,$(HANDOFF_FLOW)/mode_sdc.tcl,$(PARTITION_BUILD)/shift_sdc.log),\
	  $(PARTITION_VIEWS)/$(PARTITION)_shift.sdc)

# ----------------------------------------------------------------------------
# Hand-off of both levels
# ----------------------------------------------------------------------------
# The partition abstract is the one that the top reads. The top handed off
# is the ECO'd top of release 1.1, around the unchanged partition.
HANDOFF           := build/handoff
HANDOFF_PARTITION := $(HANDOFF)/$(PARTITION)
HANDOFF_TOP       := $(HANDOFF)/$(TOP)

handoff: partition-layout partition-shift-sdc top-layout top-views eco-gds eco-views grade compact spare repair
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
	cp $(ECO_BUILD)/final.gds $(HANDOFF_TOP)/$(TOP).gds
	cp $(ECO_VIEW_FILES) $(HANDOFF_TOP)/
	cp doc/images/ir_top_vdd.png doc/images/ir_top_vss.png $(HANDOFF_TOP)/
	cp tests/cases/virus.in.hex tests/cases/virus.len.hex tests/cases/virus.out.hex $(HANDOFF)/stimulus/
	$(MAKE) --no-print-directory grade-handoff
	$(MAKE) --no-print-directory compact-handoff
	$(MAKE) --no-print-directory spare-handoff
	$(MAKE) --no-print-directory repair-handoff
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(grep -c . $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"

# ----------------------------------------------------------------------------
# Partition models against flat timing
# ----------------------------------------------------------------------------
# Like paths across the partition boundary, in the functional mode. The top
# timed on the partition models lists its worst paths of each class, flat
# timing times those and lists its own, and the models then time the flat
# list. One session a corner and view, the corners side by side.
MODEL_CORNERS    ?= SS FF
MODEL_FLAT_BUILD ?= $(FLAT_BUILD)/models

# $(call model_session,CORNER,LISTED_LOG,LOG)
model_session = MODEL_CORNER=$(1) MODEL_TOP_NETLIST=$(FLAT_TOP_NETLIST) MODEL_TOP_SPEF=$(FLAT_TOP_SPEF) \
  MODEL_SDC=$(FLAT_SDC_FUNC) \
  MODEL_PARTITION_VIEWS=$(PARTITION_VIEWS) MODEL_LISTED_LOG=$(2) \
  sta -no_splash -exit $(HANDOFF_FLOW)/model_timing.tcl > $(3) 2>&1

model-against-flat:
	@mkdir -p $(MODEL_FLAT_BUILD); \
	rm -f $(MODEL_FLAT_BUILD)/*.log; \
	echo "model-against-flat: worst boundary paths on the models"; \
	for corner in $(MODEL_CORNERS); do \
	  $(call model_session,$$corner,none,$(MODEL_FLAT_BUILD)/models_$${corner}_listing.log) & \
	done; \
	wait; \
	echo "model-against-flat: flat timing of those paths and of its own"; \
	for corner in $(MODEL_CORNERS); do \
	  $(call flat_session,$$corner,func,$(MODEL_FLAT_BUILD),$(MODEL_FLAT_BUILD)/flat_$$corner.log,\
	    FLAT_MODEL_LOG=$(MODEL_FLAT_BUILD)/models_$${corner}_listing.log) & \
	done; \
	wait; \
	echo "model-against-flat: flat's worst boundary paths on the models"; \
	for corner in $(MODEL_CORNERS); do \
	  $(call model_session,$$corner,$(MODEL_FLAT_BUILD)/flat_$$corner.log,$(MODEL_FLAT_BUILD)/models_$$corner.log) & \
	done; \
	wait; \
	$(PYTHON) $(HANDOFF_FLOW)/model_against_flat.py --build $(MODEL_FLAT_BUILD) --corners $(MODEL_CORNERS) \
	  | tee $(MODEL_FLAT_BUILD)/model_against_flat.txt; \
	exit $${PIPESTATUS[0]}
