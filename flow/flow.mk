# ============================================================================
# flow.mk -- stages of the partition flow, redone on changed content
# ============================================================================

ifndef SYNTH_EXE
include tools/tools.mk
endif

PARTITION       := wdec_partition
PARTITION_FLOW  := flow/$(PARTITION)
PARTITION_BUILD := build/$(PARTITION)

# The spare cell script is read by placement alone.
FLOW_COMMON     := $(filter-out flow/common/spares.tcl,$(sort $(wildcard flow/common/*.tcl)))
SPARE_SCRIPTS   := flow/common/spares.tcl
PARTITION_RTL   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(PARTITION).json'))['files']))")
PARTITION_FUNC_SDC ?= constraints/$(PARTITION)_func.sdc
PARTITION_SDC   := $(PARTITION_FUNC_SDC) constraints/$(PARTITION).sdc \
                   constraints/wdec_common.sdc
PARTITION_SETUP := $(FLOW_COMMON) $(PARTITION_FLOW)/setup.tcl $(PARTITION_FLOW)/bus_bands.tcl \
                   $(PARTITION_SDC)

# Threshold flavours that the layout reads; synthesis maps to RVT and LVT.
PARTITION_VT    ?= RVT LVT

# A layout of the partition whose pins are kept; empty places them anew.
PARTITION_PIN_DEF ?=
# A derivative's outline (width and height in um) and utilization target;
# empty keeps release 1.x's.
PARTITION_OUTLINE ?=
PARTITION_UTILIZATION ?=
PARTITION_VT_TAGS := $(subst VT,,$(PARTITION_VT))
# 1 places the spare cell groups of doc/spares.rst; 0 builds without them.
SPARES ?= 0

# The layout scripts take the build folder, the functional constraints and
# the flavours from the environment.
export PARTITION_FUNC_SDC PARTITION_VT PARTITION_PIN_DEF PARTITION_OUTLINE PARTITION_UTILIZATION SPARES
export PARTITION_BUILD_DIR := $(abspath $(PARTITION_BUILD))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage runs again only when the sha256 of its inputs differs from the sum
# in its stamp or one of its outputs is missing, so a touched but unchanged
# file costs nothing. Each run writes its wall time in seconds beside the stamp.
# $(call when_changed,STAGE,INPUTS,COMMAND,OUTPUTS)
define when_changed
@mkdir -p $(PARTITION_BUILD); \
stamp=$(PARTITION_BUILD)/$(1).stamp; \
sum=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ] && ls $(4) > /dev/null 2>&1; then \
  echo "$(1): inputs unchanged"; \
else \
  rm -f $$stamp; start=$$(date +%s); echo "$(1): running"; \
  if $(3); then \
    echo $$(( $$(date +%s) - start )) > $(PARTITION_BUILD)/$(1).seconds; \
    echo "$$sum" > $$stamp; echo "$(1): done in $$(cat $(PARTITION_BUILD)/$(1).seconds) s"; \
  else \
    echo "$(1): FAILED, see $(PARTITION_BUILD)/$(1).log"; tail -5 $(PARTITION_BUILD)/$(1).log; exit 1; \
  fi; \
fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: partition-synth partition-floorplan partition-pdn partition-io partition-place \
        partition-cts partition-route partition-finish partition-gds partition-views \
        partition-layout partition-picture partition-equiv-synth partition-equiv-place partition-check \
        partition-macro-liberty partition-ci

partition-synth:
	$(call when_changed,synth,tools/synth.tcl $(PARTITION_RTL) $(PARTITION_SDC),\
	  $(call synthesize,$(PARTITION),$(PARTITION_FUNC_SDC),$(PARTITION_BUILD)/synth,$(PARTITION_RTL),$(PARTITION_BUILD)/synth.log),\
	  $(PARTITION_BUILD)/synth/synth.v)

partition-floorplan: partition-synth
	$(call when_changed,floorplan,$(PARTITION_SETUP) $(PARTITION_FLOW)/floorplan.tcl $(PARTITION_BUILD)/synth/synth.v,\
	  $(call layout,$(PARTITION_FLOW)/floorplan.tcl,$(PARTITION_BUILD)/floorplan.log),\
	  $(PARTITION_BUILD)/floorplan.odb)

partition-pdn: partition-floorplan
	$(call when_changed,pdn,$(PARTITION_SETUP) $(PARTITION_FLOW)/pdn.tcl $(PARTITION_BUILD)/floorplan.odb,\
	  $(call layout,$(PARTITION_FLOW)/pdn.tcl,$(PARTITION_BUILD)/pdn.log),\
	  $(PARTITION_BUILD)/pdn.odb)

partition-io: partition-pdn
	$(call when_changed,io,$(PARTITION_SETUP) $(PARTITION_FLOW)/io.tcl $(PARTITION_BUILD)/pdn.odb $(PARTITION_PIN_DEF),\
	  $(call layout,$(PARTITION_FLOW)/io.tcl,$(PARTITION_BUILD)/io.log),\
	  $(PARTITION_BUILD)/io.odb)

partition-place: partition-io
	$(call when_changed,place,$(PARTITION_SETUP) $(PARTITION_FLOW)/place.tcl $(SPARE_SCRIPTS) \
	    $(PARTITION_FLOW)/spares.tcl $(PARTITION_BUILD)/io.odb,\
	  $(call layout,$(PARTITION_FLOW)/place.tcl,$(PARTITION_BUILD)/place.log),\
	  $(PARTITION_BUILD)/place.odb $(PARTITION_BUILD)/place.def)

partition-cts: partition-place
	$(call when_changed,cts,$(PARTITION_SETUP) $(PARTITION_FLOW)/cts.tcl $(PARTITION_BUILD)/place.odb,\
	  $(call layout,$(PARTITION_FLOW)/cts.tcl,$(PARTITION_BUILD)/cts.log),\
	  $(PARTITION_BUILD)/cts.odb $(PARTITION_BUILD)/cts.def)

partition-route: partition-cts
	$(call when_changed,route,$(PARTITION_SETUP) $(PARTITION_FLOW)/route.tcl $(PARTITION_BUILD)/cts.odb,\
	  $(call layout,$(PARTITION_FLOW)/route.tcl,$(PARTITION_BUILD)/route.log),\
	  $(PARTITION_BUILD)/route.odb $(PARTITION_BUILD)/route.def)

partition-finish: partition-route
	$(call when_changed,finish,$(PARTITION_SETUP) $(PARTITION_FLOW)/finish.tcl $(PARTITION_BUILD)/route.odb,\
	  $(call layout,$(PARTITION_FLOW)/finish.tcl,$(PARTITION_BUILD)/finish.log),\
	  $(PARTITION_BUILD)/final.odb $(PARTITION_BUILD)/final.def $(PARTITION_BUILD)/final.v \
	  $(PARTITION_BUILD)/final.sdc)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The macros ship no layout, so they stand in the GDS as black boxes.
PARTITION_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                       $(foreach vt,$(PARTITION_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                       $(foreach macro,fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
PARTITION_CELL_GDS  := $(foreach vt,$(PARTITION_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

partition-gds: partition-finish
	$(call when_changed,gds,flow/common/stream_gds.py $(PARTITION_BUILD)/final.def,\
	  $(PYTHON) flow/common/stream_gds.py --def $(PARTITION_BUILD)/final.def --top $(PARTITION) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(PARTITION_CELL_LEFS)) \
	    $(addprefix --gds ,$(PARTITION_CELL_GDS)) --allow-empty 'fake.*' \
	    --out $(PARTITION_BUILD)/final.gds > $(PARTITION_BUILD)/gds.log 2>&1,\
	  $(PARTITION_BUILD)/final.gds)

# Liberty, parasitics and the abstract, each corner in a session of its own;
# the abstract reads the final GDS for the metal inside its pin windows
PARTITION_VIEW_CORNERS := SS TT FF
PARTITION_VIEWS    := $(PARTITION_BUILD)/views
PARTITION_ABSTRACT := $(PARTITION_VIEWS)/$(PARTITION).lef

partition-views: partition-finish partition-gds
	$(call when_changed,views,$(PARTITION_SETUP) $(PARTITION_FLOW)/views.tcl $(PARTITION_FLOW)/abstract.py \
	    flow/common/abstract_metal.py $(PARTITION_BUILD)/final.odb $(PARTITION_BUILD)/final.sdc \
	    $(PARTITION_BUILD)/final.gds,\
	  $(foreach corner,$(PARTITION_VIEW_CORNERS),VIEW_CORNER=$(corner) \
	    $(call layout,$(PARTITION_FLOW)/views.tcl,$(PARTITION_BUILD)/views_$(corner).log) &&) \
	  $(PYTHON) $(PARTITION_FLOW)/abstract.py --lef $(PARTITION_VIEWS)/$(PARTITION)_covered.lef \
	    --gds $(PARTITION_BUILD)/final.gds --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --out $(PARTITION_ABSTRACT) > $(PARTITION_BUILD)/views_abstract.log 2>&1,\
	  $(PARTITION_ABSTRACT) $(PARTITION_VIEWS)/$(PARTITION).v $(PARTITION_VIEWS)/$(PARTITION).sdc \
	  $(foreach corner,$(PARTITION_VIEW_CORNERS),$(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib \
	    $(PARTITION_VIEWS)/$(PARTITION)_$(corner).spef))

partition-layout: partition-gds partition-views partition-macro-liberty

# Picture for the README, drawn by OpenROAD's own viewer without a display
OPENROAD ?= openroad

partition-picture: partition-finish
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(PARTITION_FLOW)/picture.tcl \
	  > $(PARTITION_BUILD)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# With SPARES=1 the placed partition's spare groups are held to the plan too.
SPARE_CHECK := tests/spares/check_spares.tcl
SPARE_PLANS := $(SPARE_SCRIPTS) $(SPARE_CHECK) flow/wdec_partition/spares.tcl flow/wdec_top/spares.tcl

partition-check: partition-place
	$(call when_changed,check,$(PARTITION_SETUP) flow/common/check_floorplan.tcl $(SPARE_PLANS) \
	    $(PARTITION_BUILD)/floorplan.def $(PARTITION_BUILD)/place.def,\
	  CHECK_STAGE=floorplan CHECK_DEF=$(PARTITION_BUILD)/floorplan.def \
	    $(call layout,flow/common/check_floorplan.tcl,$(PARTITION_BUILD)/check_floorplan.log) && \
	  CHECK_STAGE=placed CHECK_DEF=$(PARTITION_BUILD)/place.def \
	    $(call layout,flow/common/check_floorplan.tcl,$(PARTITION_BUILD)/check.log) \
	  $(if $(filter 1,$(SPARES)),&& CHECK_BLOCK=$(PARTITION) SPARE_CHECK_DEF=$(PARTITION_BUILD)/place.def \
	    $(call layout,$(SPARE_CHECK),$(PARTITION_BUILD)/check_spares.log)),\
	  $(PARTITION_BUILD)/check.log)

partition-equiv-synth: partition-synth
	$(call when_changed,equiv_synth,tools/equiv_job.py $(PARTITION_RTL) $(PARTITION_BUILD)/synth/synth.v,\
	  $(call equivalence,$(PARTITION),$(PARTITION_BUILD)/synth/synth.v,$(PARTITION_BUILD)/equiv_synth,\
	    $(PARTITION_BUILD)/synth/stages,$(PARTITION_RTL),$(PARTITION_MACRO_LIBS),core_clk,$(PARTITION_BUILD)/equiv_synth.log),\
	  $(PARTITION_BUILD)/equiv_synth.log)

partition-equiv-place: partition-place
	$(call when_changed,equiv_place,tools/equiv_job.py $(PARTITION_RTL) $(PARTITION_BUILD)/place.v,\
	  $(call equivalence,$(PARTITION),$(PARTITION_BUILD)/place.v,$(PARTITION_BUILD)/equiv_place,\
	    $(PARTITION_BUILD)/synth/stages,$(PARTITION_RTL),$(PARTITION_MACRO_LIBS),core_clk,$(PARTITION_BUILD)/equiv_place.log),\
	  $(PARTITION_BUILD)/equiv_place.log)

# ----------------------------------------------------------------------------
# Macro views for power
# ----------------------------------------------------------------------------
MACRO_LIBERTY_DIR := build/liberty
MACRO_MASTERS     := fakeram7_256x32 fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64

partition-macro-liberty:
	@mkdir -p $(MACRO_LIBERTY_DIR)
	$(PYTHON) flow/common/strip_internal_power.py --out-dir $(MACRO_LIBERTY_DIR) \
	  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

partition-ci: partition-check partition-equiv-place
