# ============================================================================
# grade.mk -- speed grade 1200 MHz: both levels at a 833.3 ps core clock
# ============================================================================
# The grade reuses the release's flow and scripts. Its own settings (build
# folders, functional constraints, threshold flavours, the patched RTL of
# release 1.1, the pins of the released partition and top) reach them as
# variables of a second make, so that the 1.x builds stay as they are.

GRADE                 := 1200
GRADE_PARTITION_BUILD := build/wdec_partition_$(GRADE)
GRADE_TOP_BUILD       := build/wdec_top_$(GRADE)
GRADE_VT              := RVT LVT SLVT

GRADE_VARS := PARTITION_BUILD=$(GRADE_PARTITION_BUILD) \
  PARTITION_PIN_DEF=$(abspath $(PARTITION_BUILD))/io.def \
  PARTITION_FUNC_SDC=constraints/wdec_partition_$(GRADE)_func.sdc \
  PARTITION_VT="$(GRADE_VT)" \
  TOP_BUILD=$(GRADE_TOP_BUILD) \
  TOP_SDC=constraints/wdec_top_$(GRADE)_func.sdc \
  TOP_RTL_DIR=$(ECO_SOURCE)/rtl \
  TOP_PIN_DEF=$(abspath $(ECO_BUILD))/final.def \
  TOP_VT="$(GRADE_VT)"

.PHONY: grade-partition grade-top grade grade-partition-place grade-top-synth grade-picture

# $(call grade_make,TARGETS)
grade_make = $(MAKE) --no-print-directory $(1) $(GRADE_VARS)

grade-partition: partition-io
	$(call grade_make,partition-layout partition-shift-sdc)

grade-top: eco-layout grade-partition
	$(call grade_make,top-layout top-views)

grade: grade-top

# Picture of the grade's partition for the README
grade-picture:
	$(call grade_make,partition-picture PICTURE=$(abspath doc/images/grade_$(GRADE))/partition_layout.png)

# Early stages for the landing checks
grade-partition-place: partition-io
	$(call grade_make,partition-place)

grade-top-synth: eco-source
	$(call grade_make,top-synth)

# ----------------------------------------------------------------------------
# Hand-off of the grade
# ----------------------------------------------------------------------------
# The same views as the release, from the grade's builds, beside the
# release's in the hand-off folder.
GRADE_HANDOFF       := build/handoff/grade_$(GRADE)
GRADE_PARTITION_OUT := $(GRADE_HANDOFF)/$(PARTITION)
GRADE_TOP_OUT       := $(GRADE_HANDOFF)/$(TOP)
GRADE_PARTITION_VIEWS := $(GRADE_PARTITION_BUILD)/views
GRADE_TOP_VIEWS     := $(GRADE_TOP_BUILD)/views

.PHONY: grade-handoff

grade-handoff:
	rm -rf $(GRADE_HANDOFF)
	mkdir -p $(GRADE_PARTITION_OUT) $(GRADE_TOP_OUT)
	cp $(GRADE_PARTITION_BUILD)/final.gds $(GRADE_PARTITION_OUT)/$(PARTITION).gds
	cp $(GRADE_PARTITION_VIEWS)/$(PARTITION).lef $(GRADE_PARTITION_VIEWS)/$(PARTITION).v $(GRADE_PARTITION_OUT)/
	cp $(GRADE_PARTITION_VIEWS)/$(PARTITION).sdc $(GRADE_PARTITION_OUT)/$(PARTITION)_func.sdc
	cp $(GRADE_PARTITION_VIEWS)/$(PARTITION)_shift.sdc $(GRADE_PARTITION_OUT)/
	cp $(foreach corner,$(PARTITION_VIEW_CORNERS),$(GRADE_PARTITION_VIEWS)/$(PARTITION)_$(corner).lib \
	  $(GRADE_PARTITION_VIEWS)/$(PARTITION)_$(corner).spef) $(GRADE_PARTITION_OUT)/
	cp $(GRADE_TOP_BUILD)/final.gds $(GRADE_TOP_OUT)/$(TOP).gds
	cp $(subst $(TOP_VIEWS),$(GRADE_TOP_VIEWS),$(TOP_VIEW_FILES)) $(GRADE_TOP_OUT)/
	cp doc/images/grade_$(GRADE)/ir_partition_vdd.png doc/images/grade_$(GRADE)/ir_partition_vss.png \
	  $(GRADE_PARTITION_OUT)/
	cp doc/images/grade_$(GRADE)/ir_top_vdd.png doc/images/grade_$(GRADE)/ir_top_vss.png $(GRADE_TOP_OUT)/
	cd build/handoff && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "grade-handoff: $$(find $(GRADE_HANDOFF) -type f | wc -l) files in $(GRADE_HANDOFF)"

# ----------------------------------------------------------------------------
# Partition models against flat timing, at the grade
# ----------------------------------------------------------------------------
GRADE_FLAT_VARS := FLAT_TOP_NETLIST=$(GRADE_TOP_BUILD)/final.v FLAT_TOP_SPEF=$(GRADE_TOP_BUILD)/final.spef \
  FLAT_PARTITION_NETLIST=$(GRADE_PARTITION_BUILD)/final.v \
  FLAT_PARTITION_SPEF=$(GRADE_PARTITION_VIEWS)/$(PARTITION)_SS.spef \
  FLAT_SDC_FUNC=constraints/wdec_top_$(GRADE)_func.sdc FLAT_BUILD=build/flat_$(GRADE)

.PHONY: grade-model-against-flat

grade-model-against-flat:
	$(call grade_make,model-against-flat $(GRADE_FLAT_VARS))
