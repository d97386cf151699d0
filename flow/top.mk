# ============================================================================
# top.mk -- stages of the top flow, redone on changed content
# ============================================================================

ifndef SYNTH_EXE
include tools/tools.mk
endif

TOP       := wdec_top
TOP_FLOW  := flow/$(TOP)
TOP_BUILD := build/$(TOP)

TOP_SDC       ?= constraints/$(TOP)_func.sdc
PARTITION_LEF ?= build/wdec_partition/wdec_partition.lef
PARTITION_LIB ?= build/wdec_partition/views/wdec_partition_SS.lib
TOP_NETLIST   ?= $(TOP_BUILD)/synth/synth.v

export TOP_SDC PARTITION_LEF PARTITION_LIB TOP_NETLIST

TOP_COMMON  := $(sort $(wildcard flow/common/*.tcl))
TOP_RTL     := $(sort $(wildcard rtl/*.sv))
TOP_BOX     := $(TOP_BUILD)/synth/wdec_partition_box.sv
TOP_SDCS    := $(TOP_SDC) constraints/$(TOP).sdc constraints/wdec_common.sdc
TOP_SETUP   := $(TOP_COMMON) $(TOP_FLOW)/setup.tcl flow/wdec_partition/bus_bands.tcl \
               $(PARTITION_LEF) $(PARTITION_LIB) $(TOP_SDCS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again only when the sha256 of its inputs differs from the sum
# in its stamp, and each run writes its wall time in seconds beside it.
# $(call top_when_changed,STAGE,INPUTS,COMMAND)
define top_when_changed
@mkdir -p $(TOP_BUILD); \
stamp=$(TOP_BUILD)/$(1).stamp; \
sum=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
  echo "top $(1): inputs unchanged"; \
else \
  rm -f $$stamp; start=$$(date +%s); echo "top $(1): running"; \
  if $(3); then \
    echo $$(( $$(date +%s) - start )) > $(TOP_BUILD)/$(1).seconds; \
    echo "$$sum" > $$stamp; echo "top $(1): done in $$(cat $(TOP_BUILD)/$(1).seconds) s"; \
  else \
    echo "top $(1): FAILED, see $(TOP_BUILD)/$(1).log"; tail -5 $(TOP_BUILD)/$(1).log; exit 1; \
  fi; \
fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The partitions are black boxes in the top's netlist: their RTL gives way
# to its port list. Each layout stage starts from the database of the one
# before.
.PHONY: top-synth top-floorplan top-pdn top-io top-place top-bumps top-ir top-check top-ci

top-synth:
	$(call top_when_changed,synth,tools/synth.tcl $(TOP_FLOW)/partition_box.py $(TOP_RTL) $(TOP_SDCS),\
	  mkdir -p $(TOP_BUILD)/synth && \
	  $(PYTHON) $(TOP_FLOW)/partition_box.py --output $(TOP_BOX) rtl/wdec_partition.sv && \
	  $(call synthesize,$(TOP),$(TOP_SDC),$(TOP_BUILD)/synth,$(TOP_BOX) \
	    $(filter-out rtl/wdec_partition.sv,$(TOP_RTL)),$(TOP_BUILD)/synth.log))

top-floorplan: top-synth
	$(call top_when_changed,floorplan,$(TOP_SETUP) $(TOP_FLOW)/floorplan.tcl $(TOP_NETLIST),\
	  $(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/floorplan.log))

top-pdn: top-floorplan
	$(call top_when_changed,pdn,$(TOP_SETUP) $(TOP_FLOW)/pdn.tcl $(TOP_BUILD)/floorplan.odb,\
	  $(call layout,$(TOP_FLOW)/pdn.tcl,$(TOP_BUILD)/pdn.log))

top-io: top-pdn
	$(call top_when_changed,io,$(TOP_SETUP) $(TOP_FLOW)/io.tcl $(TOP_BUILD)/pdn.odb,\
	  $(call layout,$(TOP_FLOW)/io.tcl,$(TOP_BUILD)/io.log))

top-place: top-io
	$(call top_when_changed,place,$(TOP_SETUP) $(TOP_FLOW)/place.tcl $(TOP_BUILD)/io.odb,\
	  $(call layout,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/place.log))

# Feed points of the bumps for the sign-off configuration's power.sources
top-bumps: top-pdn
	$(call top_when_changed,bumps,$(TOP_SETUP) $(TOP_FLOW)/bumps.tcl $(TOP_BUILD)/pdn.odb,\
	  $(call layout,$(TOP_FLOW)/bumps.tcl,$(TOP_BUILD)/bumps.log))

top-ir: top-place top-bumps
	$(call top_when_changed,ir,$(TOP_SETUP) $(TOP_FLOW)/ir.tcl $(TOP_BUILD)/place.odb \
	    $(TOP_BUILD)/power_sources.toml,\
	  $(call layout,$(TOP_FLOW)/ir.tcl,$(TOP_BUILD)/ir.log))
	@grep -E '^(Net|Percentage drop)' $(TOP_BUILD)/ir.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
top-check: top-place
	$(call top_when_changed,check,$(TOP_SETUP) $(TOP_FLOW)/check_floorplan.tcl $(TOP_BUILD)/place.def,\
	  CHECK_DB=$(TOP_BUILD)/place.def \
	    $(call layout,$(TOP_FLOW)/check_floorplan.tcl,$(TOP_BUILD)/check.log))

top-ci: top-check
