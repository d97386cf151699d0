# ============================================================================
# grade.mk -- speed grade 1200 MHz: both levels at a 833.3 ps core clock
# ============================================================================
# The grade reuses the release's flow and scripts. Its own settings (build
# folders, functional constraints, threshold flavours, the patched RTL of
# release 1.1) reach them as variables of a second make, so that the 1.x
# builds stay as they are.

GRADE                 := 1200
GRADE_PARTITION_BUILD := build/wdec_partition_$(GRADE)
GRADE_TOP_BUILD       := build/wdec_top_$(GRADE)
GRADE_VT              := RVT LVT SLVT

GRADE_VARS := PARTITION_BUILD=$(GRADE_PARTITION_BUILD) \
  PARTITION_FUNC_SDC=constraints/wdec_partition_$(GRADE)_func.sdc \
  PARTITION_VT="$(GRADE_VT)" \
  TOP_BUILD=$(GRADE_TOP_BUILD) \
  TOP_SDC=constraints/wdec_top_$(GRADE)_func.sdc \
  TOP_RTL_DIR=$(ECO_SOURCE)/rtl \
  TOP_VT="$(GRADE_VT)"

.PHONY: grade-partition grade-top grade

# $(call grade_make,TARGETS)
grade_make = $(MAKE) --no-print-directory $(1) $(GRADE_VARS)

grade-partition:
	$(call grade_make,partition-layout partition-shift-sdc)

grade-top: eco-source grade-partition
	$(call grade_make,top-layout top-views)

grade: grade-top
