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
PARTITION_VIEWS    ?= build/wdec_partition/views
PARTITION_LEF      := $(PARTITION_VIEWS)/wdec_partition.lef
TOP_NETLIST     := $(TOP_BUILD)/synth/synth.v

export TOP_SDC PARTITION_LEF PARTITION_VIEWS TOP_NETLIST

# Threshold flavours that the layout reads; synthesis maps to RVT and LVT.
TOP_VT      ?= RVT LVT
TOP_VT_TAGS := $(subst VT,,$(TOP_VT))
export TOP_VT
export TOP_BUILD_DIR := $(abspath $(TOP_BUILD))

# The RTL folder: a speed grade builds the patched copy of release 1.1.
TOP_RTL_DIR ?= rtl

# A layout of the top whose pins are kept; empty places them anew.
TOP_PIN_DEF ?=
# A layout of the top whose pin edges and order are kept where the pins are
# placed anew in another outline; empty leaves the order to the placer.
TOP_PIN_ORDER_DEF ?=
export TOP_PIN_DEF TOP_PIN_ORDER_DEF

TOP_COMMON  := $(filter-out $(SPARE_SCRIPTS),$(sort $(wildcard flow/common/*.tcl)))
TOP_RTL     := $(sort $(wildcard $(TOP_RTL_DIR)/*.sv))
TOP_BOX     := $(TOP_BUILD)/synth/wdec_partition_box.sv
TOP_SDCS    := $(TOP_SDC) constraints/$(TOP).sdc constraints/wdec_common.sdc
TOP_PARTITION_LIBS := $(foreach corner,SS TT FF,$(PARTITION_VIEWS)/wdec_partition_$(corner).lib)
TOP_SETUP   := $(TOP_COMMON) $(TOP_FLOW)/setup.tcl flow/wdec_partition/bus_bands.tcl \
               $(PARTITION_LEF) $(TOP_PARTITION_LIBS) $(TOP_SDCS)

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
.PHONY: top-synth top-floorplan top-pdn top-io top-place top-cts top-route top-route-repair top-finish top-gds \
        top-layout top-picture top-bumps top-ir top-check top-ci

top-synth:
	$(call top_when_changed,synth,tools/synth.tcl $(TOP_FLOW)/partition_box.py $(TOP_RTL) $(TOP_SDCS),\
	  mkdir -p $(TOP_BUILD)/synth && \
	  $(PYTHON) $(TOP_FLOW)/partition_box.py --output $(TOP_BOX) $(TOP_RTL_DIR)/wdec_partition.sv && \
	  $(call synthesize,$(TOP),$(TOP_SDC),$(TOP_BUILD)/synth,$(TOP_BOX) \
	    $(filter-out $(TOP_RTL_DIR)/wdec_partition.sv,$(TOP_RTL)),$(TOP_BUILD)/synth.log))

top-floorplan: top-synth partition-views
	$(call top_when_changed,floorplan,$(TOP_SETUP) $(TOP_FLOW)/floorplan.tcl $(TOP_NETLIST),\
	  $(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/floorplan.log))

top-pdn: top-floorplan
	$(call top_when_changed,pdn,$(TOP_SETUP) $(TOP_FLOW)/pdn.tcl $(TOP_BUILD)/floorplan.odb,\
	  $(call layout,$(TOP_FLOW)/pdn.tcl,$(TOP_BUILD)/pdn.log))

top-io: top-pdn
	$(call top_when_changed,io,$(TOP_SETUP) $(TOP_FLOW)/io.tcl $(TOP_BUILD)/pdn.odb $(TOP_PIN_DEF) $(TOP_PIN_ORDER_DEF),\
	  $(call layout,$(TOP_FLOW)/io.tcl,$(TOP_BUILD)/io.log))

top-place: top-io
	$(call top_when_changed,place,$(TOP_SETUP) $(TOP_FLOW)/place.tcl $(SPARE_SCRIPTS) $(TOP_FLOW)/spares.tcl \
	    $(TOP_BUILD)/io.odb,\
	  $(call layout,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/place.log))

top-cts: top-place
	$(call top_when_changed,cts,$(TOP_SETUP) $(TOP_FLOW)/cts.tcl $(TOP_BUILD)/place.odb,\
	  $(call layout,$(TOP_FLOW)/cts.tcl,$(TOP_BUILD)/cts.log))

top-route: top-cts
	$(call top_when_changed,route,$(TOP_SETUP) $(TOP_FLOW)/route.tcl $(TOP_BUILD)/cts.odb,\
	  $(call layout,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/route.log))

# Timing on extracted wires, and the layout tool's repair of the routed
# database where an end misses
top-route-repair: top-route
	$(call top_when_changed,route_repair,$(TOP_SETUP) $(TOP_FLOW)/route_repair.tcl $(ROUTE_REPAIR_HOOK) \
	    $(TOP_BUILD)/route.odb,\
	  $(call layout,$(TOP_FLOW)/route_repair.tcl,$(TOP_BUILD)/route_repair.log))

top-finish: top-route-repair
	$(call top_when_changed,finish,$(TOP_SETUP) $(TOP_FLOW)/finish.tcl $(TOP_BUILD)/route_repair.odb,\
	  $(call layout,$(TOP_FLOW)/finish.tcl,$(TOP_BUILD)/finish.log))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The partition's own GDS fills its instances. The memories ship no layout,
# so they stand in the GDS as black boxes.
TOP_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,$(TOP_VT_TAGS) $(filter-out $(TOP_VT_TAGS),$(PARTITION_VT_TAGS)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
                 $(abspath $(PARTITION_LEF))
TOP_CELL_GDS  := $(foreach vt,$(TOP_VT_TAGS) $(filter-out $(TOP_VT_TAGS),$(PARTITION_VT_TAGS)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_GDS ?= $(PARTITION_BUILD)/final.gds
PARTITION_MERGE_GDS := $(TOP_BUILD)/wdec_partition_merge.gds

top-gds: top-finish
	$(call top_when_changed,gds,flow/common/stream_gds.py $(TOP_FLOW)/partition_gds.py $(PARTITION_LEF) \
	    $(TOP_BUILD)/final.def $(PARTITION_GDS),\
	  $(PYTHON) $(TOP_FLOW)/partition_gds.py --gds $(PARTITION_GDS) --top wdec_partition \
	    $(addprefix --kit-gds ,$(TOP_CELL_GDS)) --out $(PARTITION_MERGE_GDS) > $(TOP_BUILD)/gds.log 2>&1 && \
	  $(PYTHON) flow/common/stream_gds.py --def $(TOP_BUILD)/final.def --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_CELL_LEFS)) \
	    $(addprefix --gds ,$(TOP_CELL_GDS) $(PARTITION_MERGE_GDS)) --allow-empty 'fake.*' \
	    --out $(TOP_BUILD)/final.gds >> $(TOP_BUILD)/gds.log 2>&1)

top-layout: top-gds

# Picture for the README, drawn by OpenROAD's own viewer without a display
OPENROAD ?= openroad

top-picture: top-finish
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/picture.log 2>&1

# Feed points of the bumps, written as the power.sources that the sign-off
# configuration includes
TOP_BUMPS_TOML := signoff/$(TOP)_bumps.toml

top-bumps: top-pdn
	$(call top_when_changed,bumps,$(TOP_SETUP) $(TOP_FLOW)/bumps.tcl $(TOP_BUILD)/pdn.odb,\
	  BUMPS_TOML=$(abspath $(TOP_BUMPS_TOML)) $(call layout,$(TOP_FLOW)/bumps.tcl,$(TOP_BUILD)/bumps.log))

top-ir: top-place top-bumps
	$(call top_when_changed,ir,$(TOP_SETUP) $(TOP_FLOW)/ir.tcl $(TOP_BUILD)/place.odb \
	    $(TOP_BUMPS_TOML),\
	  $(call layout,$(TOP_FLOW)/ir.tcl,$(TOP_BUILD)/ir.log))
	@grep -E '^(Net|Percentage drop)' $(TOP_BUILD)/ir.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
top-check: top-place
	$(call top_when_changed,check,$(TOP_SETUP) $(TOP_FLOW)/check_floorplan.tcl $(SPARE_PLANS) $(TOP_BUILD)/place.def,\
	  CHECK_DB=$(TOP_BUILD)/place.def \
	    $(call layout,$(TOP_FLOW)/check_floorplan.tcl,$(TOP_BUILD)/check.log) \
	  $(if $(filter 1,$(SPARES)),&& CHECK_BLOCK=$(TOP) SPARE_CHECK_DEF=$(TOP_BUILD)/place.def \
	    $(call layout,$(SPARE_CHECK),$(TOP_BUILD)/check_spares.log)))

# The spare groups of the routed levels against the plan, run every time
.PHONY: spare-check-routed
spare-check-routed:
	CHECK_BLOCK=$(PARTITION) SPARE_CHECK_DEF=$(PARTITION_BUILD)/final.def \
	  $(call layout,$(SPARE_CHECK),$(PARTITION_BUILD)/check_spares_final.log) && \
	  grep -E '^(PASS|FAIL|INFO  reach|check_spares)' $(PARTITION_BUILD)/check_spares_final.log
	CHECK_BLOCK=$(TOP) SPARE_CHECK_DEF=$(TOP_BUILD)/final.def \
	  $(call layout,$(SPARE_CHECK),$(TOP_BUILD)/check_spares_final.log) && \
	  grep -E '^(PASS|FAIL|INFO  reach|check_spares)' $(TOP_BUILD)/check_spares_final.log

top-ci: top-check
