# ============================================================================
# eco.mk -- status reset ECO on the routed release 1.0 top
# ============================================================================

ifndef SYNTH_EXE
include tools/tools.mk
endif

ECO           := wdec_top_eco
ECO_PATCH     := eco/status_reset.patch
ECO_SOURCE    := build/eco/source
ECO_FLOW      := flow/$(ECO)
ECO_BUILD     := build/$(ECO)
ECO_START     := $(TOP_BUILD)/final.odb
ECO_NETLIST   := $(ECO_BUILD)/synth/synth.v

# Files that the patch may touch, copied from the release sources
ECO_COPIED    := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv)) tests/xsim/xsim_tb.sv
ECO_RTL       := $(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/*.sv)))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call eco_when_changed,STAGE,INPUTS,COMMAND)
define eco_when_changed
@mkdir -p $(ECO_BUILD); \
stamp=$(ECO_BUILD)/$(1).stamp; \
sum=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
  echo "eco $(1): inputs unchanged"; \
else \
  rm -f $$stamp; start=$$(date +%s); echo "eco $(1): running"; \
  if $(3); then \
    echo $$(( $$(date +%s) - start )) > $(ECO_BUILD)/$(1).seconds; \
    echo "$$sum" > $$stamp; echo "eco $(1): done in $$(cat $(ECO_BUILD)/$(1).seconds) s"; \
  else \
    echo "eco $(1): FAILED, see $(ECO_BUILD)/$(1).log"; tail -5 $(ECO_BUILD)/$(1).log; exit 1; \
  fi; \
fi
endef

.PHONY: eco-source eco-synth eco-layout eco-gds eco-picture eco

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The release sources stay as they are. The patch is applied to a copy, which
# the ECO's design description names.
eco-source:
	$(call eco_when_changed,source,$(ECO_PATCH) $(ECO_COPIED),\
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && \
	  cp --parents $(ECO_COPIED) $(ECO_SOURCE) && \
	  patch -p1 -s -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_BUILD)/source.log 2>&1)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The netlist that the ECO's layout is proved equal to. The partitions stay
# black boxes, as in the release top.
ECO_BOX := $(ECO_BUILD)/synth/wdec_partition_box.sv

eco-synth: eco-source
	$(call eco_when_changed,synth,tools/synth.tcl $(TOP_FLOW)/partition_box.py $(ECO_RTL) $(TOP_SDCS),\
	  mkdir -p $(ECO_BUILD)/synth && \
	  $(PYTHON) $(TOP_FLOW)/partition_box.py --output $(ECO_BOX) $(ECO_SOURCE)/rtl/wdec_partition.sv && \
	  $(call synthesize,$(TOP),$(TOP_SDC),$(ECO_BUILD)/synth,$(ECO_BOX) \
	    $(filter-out $(ECO_SOURCE)/rtl/wdec_partition.sv,$(ECO_RTL)),$(ECO_BUILD)/synth.log))

# ----------------------------------------------------------------------------
# Layout change on the routed top
# ----------------------------------------------------------------------------
# Reads the release top's final database, adds the new logic beside the
# register file and routes only what it touched.
eco-layout: eco-synth top-finish
	$(call eco_when_changed,layout,$(TOP_SETUP) $(ECO_FLOW)/eco.tcl $(ECO_START) $(ECO_NETLIST),\
	  TOP_BUILD_DIR=$(abspath $(TOP_BUILD)) ECO_BUILD_DIR=$(abspath $(ECO_BUILD)) \
	    $(call layout,$(ECO_FLOW)/eco.tcl,$(ECO_BUILD)/layout.log))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
eco-gds: eco-layout top-gds
	$(call eco_when_changed,gds,flow/common/stream_gds.py $(ECO_BUILD)/final.def $(PARTITION_MERGE_GDS),\
	  $(PYTHON) flow/common/stream_gds.py --def $(ECO_BUILD)/final.def --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_CELL_LEFS)) \
	    $(addprefix --gds ,$(TOP_CELL_GDS) $(PARTITION_MERGE_GDS)) --allow-empty 'fake.*' \
	    --out $(ECO_BUILD)/final.gds > $(ECO_BUILD)/gds.log 2>&1)

eco: eco-gds

# ----------------------------------------------------------------------------
# Views of the ECO'd top
# ----------------------------------------------------------------------------
# Written by the release top's scripts from the ECO's database, each corner
# in a session of its own.
ECO_VIEWS      := $(ECO_BUILD)/views
ECO_VIEW_FILES := $(subst $(TOP_VIEWS),$(ECO_VIEWS),$(TOP_VIEW_FILES))

.PHONY: eco-views

eco-views: eco-layout eco-gds
	@ls $(ECO_VIEW_FILES) > /dev/null 2>&1 || rm -f $(ECO_BUILD)/views.stamp
	$(call eco_when_changed,views,$(TOP_SETUP) $(TOP_FLOW)/views.tcl $(TOP_FLOW)/top_lef.py \
	    flow/common/abstract_metal.py $(HANDOFF_FLOW)/mode_sdc.tcl constraints/$(TOP)_shift.sdc \
	    $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.sdc $(ECO_BUILD)/final.gds,\
	  $(foreach corner,$(TOP_VIEW_CORNERS),PYTHON=$(PYTHON) VIEW_CORNER=$(corner) TOP_BUILD_DIR=$(abspath $(ECO_BUILD)) \
	    $(call layout,$(TOP_FLOW)/views.tcl,$(ECO_BUILD)/views_$(corner).log) &&) \
	  MODE_LEVEL=$(TOP) TOP_SDC=constraints/$(TOP)_shift.sdc MODE_SDC=$(abspath $(ECO_VIEWS))/$(TOP)_shift.sdc \
	    TOP_BUILD_DIR=$(abspath $(ECO_BUILD)) $(call layout,$(HANDOFF_FLOW)/mode_sdc.tcl,$(ECO_BUILD)/views_shift.log))

# Highlighting needs the viewer's window, which runs without a display and
# closes at the script's end.
eco-picture: eco-layout
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash $(ECO_FLOW)/picture.tcl > $(ECO_BUILD)/picture.log 2>&1
